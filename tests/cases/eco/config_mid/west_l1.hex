400016
400006
400000
40004c
400600
400008
401809
400000
410000
41001c
410000
41003f
410000
410000
410000
411900
420d00
420032
420000
42000e
420048
423e0d
422e00
420000
433800
430000
434a00
432300
430000
430000
43000f
430000
440000
440000
440000
440000
440000
443267
441c00
440000
450608
452800
45007f
454500
454144
455500
450000
450000
460000
460f18
460200
460065
46005e
46003f
460e00
460000
47001e
474567
471b14
471773
472f00
474b00
47045e
47005a
40001e
401535
40002e
400f00
400018
400016
400000
400000
40002d
400007
401808
400524
400018
40000f
400400
401807
412306
411022
410a00
410000
410500
41001b
410000
41002a
414201
410000
41003a
412803
413e0e
41451c
41080d
413408
42002c
420001
420068
420000
420900
422f00
42001d
422500
420000
420600
420803
423e00
420d00
425200
420100
421c07
430867
430000
430000
430000
43580b
43004b
430000
43002e
43000d
430000
435007
430030
432155
433e00
430000
432900
443c00
440024
441e14
442500
440902
447f00
44002b
440000
440000
441f00
440000
44431a
440f00
440016
44007f
44007f
453800
455f13
453321
45002d
453f09
450000
45131a
450614
455420
450000
450001
451c00
45000e
452d16
450000
451b06
462e00
463428
460048
464a00
462a18
46561f
46006c
461d00
465a00
460004
460916
465700
461a03
464100
460064
460000
471543
475e1e
47354d
472c51
470000
473e79
471a00
470000
470000
471755
471d00
471100
470000
470b00
472d00
470900
