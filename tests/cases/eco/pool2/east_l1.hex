400004
40030a
402a1c
40023d
400602
400d03
401e30
401400
410712
41002d
413947
41314a
41013a
410024
410019
41033d
422329
420931
421937
420022
424109
420031
422b00
424600
43002a
431229
43503f
432b48
430003
433342
43223b
433737
445300
445407
44493c
441d2a
444a00
443b58
444717
44081c
45411b
454457
451c13
45250b
453c47
451d1b
450032
451e00
461646
461721
460326
46192e
46221c
460346
461716
465c00
473816
474033
474526
471c03
47000d
474b44
473a00
472700
