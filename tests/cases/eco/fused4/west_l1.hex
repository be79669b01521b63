403813
40181f
401524
401300
401800
404521
402516
403024
415520
410602
416525
41002a
412a11
41362d
412933
415844
420070
422522
427122
421b56
42041b
42015e
42081c
426400
432d06
43342b
431729
433022
430500
43370d
43032b
431c2c
443b37
442f49
44651c
44182b
441430
444720
44360f
443e3c
453a2f
45002c
450028
450015
453e00
453936
450300
45323d
46252b
46093b
46215b
460018
462348
46203b
464b56
463b71
47066a
470009
474a5c
470036
47372d
471947
47281b
474d0c
