404fe4
40d90e
40d90e
40d90e
40d90e
40d90e
40d90e
40d90e
413600
41d711
41d711
41d711
41d711
41d711
41d711
41d711
4234af
42e63f
42e63f
42e63f
42e63f
42e63f
42e63f
42e63f
43a9b2
430355
430355
430355
430355
430355
430355
430355
44c2d5
44f842
44f842
44f842
44f842
44f842
44f842
44f842
4550b8
45c346
45c346
45c346
45c346
45c346
45c346
45c346
46435b
46bbdf
46bbdf
46bbdf
46bbdf
46bbdf
46bbdf
46bbdf
47db1c
4740e8
4740e8
4740e8
4740e8
4740e8
4740e8
4740e8
