401c27
400001
401600
400b01
40280e
400b00
40000e
400006
41335d
41002c
410033
410022
41004d
41000d
411311
410000
422f28
420c2c
421d00
42000e
42012b
421602
42080a
423f3a
435c10
43422f
430e02
43020f
433a00
433603
433903
433e00
443811
447f00
440051
441c02
441114
440c2f
440914
44001b
450000
451226
45005f
450722
45241b
452c1f
453710
450940
