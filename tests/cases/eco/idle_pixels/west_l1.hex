400300
400009
402b00
402e25
400021
400e2d
40272b
400027
410720
411c00
410033
411a17
410000
41005a
410009
413000
422100
422000
420000
420000
422f7f
42187d
42222f
42612c
433513
430007
430000
430000
432e18
43322b
431b10
432709
440000
440053
441900
442103
445621
44440f
440000
441b23
450a45
450000
450000
450400
454a00
450000
450000
450910
460000
460900
463b00
462a0a
460000
461400
467f16
460000
47597f
470900
470026
473c00
470000
470000
470000
471800
