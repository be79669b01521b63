40a2a9
400dd3
402f2c
400dd3
402f2c
400dd3
402f2c
400dd3
411cde
41a4b1
411fff
41a4b1
411fff
41a4b1
411fff
41a4b1
423fe8
421a26
42002a
421a26
42002a
421a26
42002a
421a26
43a2c6
4313af
430611
4313af
430611
4313af
430611
4313af
440ad1
44f2d5
4427eb
44f2d5
4427eb
44f2d5
4427eb
44f2d5
45ae9f
45ce02
452b2c
45ce02
452b2c
45ce02
452b2c
45ce02
