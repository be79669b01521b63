40140b
401700
400700
401400
40001c
400048
400032
400820
41002d
410010
41081a
41001b
410031
411540
410040
410019
42006c
42005f
425407
420045
425d00
421717
42006c
423c04
433600
43000c
434d00
430007
434b00
431221
435237
431900
400f1f
400e04
40002c
401321
400008
400400
401b12
400025
412240
412406
41001e
410500
412a28
413e08
410113
41351b
420d57
420d0b
424042
42007f
420256
422137
421c15
422646
43597c
432522
431118
43346a
433746
43413a
43092f
430000
