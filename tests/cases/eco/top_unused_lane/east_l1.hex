4057c2
40dc2a
40d51f
40dc2a
40d51f
40dc2a
40d51f
40dc2a
415b1e
41e333
41a91c
41e333
41a91c
41e333
41a91c
41e333
42fcb3
421f1c
42e700
421f1c
42e700
421f1c
42e700
421f1c
434918
43ad47
43e81e
43ad47
43e81e
43ad47
43e81e
43ad47
442025
441c04
44d8d8
441c04
44d8d8
441c04
44d8d8
441c04
4545e4
451fe9
45fd0d
451fe9
45fd0d
451fe9
45fd0d
451fe9
