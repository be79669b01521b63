40002a
400203
403619
400000
400b0e
400d37
40211f
40371b
410000
41041e
41456a
410000
41052c
41191c
411b5e
41193f
423800
424000
422753
422f00
421e00
423f02
423426
421420
434900
435822
43042a
434200
430413
435d0f
434401
432354
44700a
44243b
44401b
444339
440000
445e07
44002e
44150a
455918
451f0f
451d22
451d1b
45272c
454132
451051
452a28
464a51
460001
46264b
46000b
461018
46363c
46041a
461915
470000
47001b
473c18
470d04
470008
47230a
470000
472224
