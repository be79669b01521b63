400024
400010
400a00
400000
400806
402e1d
400012
40200b
410047
410032
412200
410020
41100a
413729
410008
41441b
425000
420000
424633
420046
421700
42003a
420b0f
420022
437f36
431d2a
430a7b
430000
431d00
431200
437f59
432400
401903
40001e
401d00
402003
400400
400006
400f11
402400
413c18
410534
41000d
411a0e
41351c
412a00
412103
41002f
423009
422d00
42004a
421d00
42240a
421e00
421503
422400
43553e
431830
430c33
432f57
433b4f
432f38
432f57
431e3e
