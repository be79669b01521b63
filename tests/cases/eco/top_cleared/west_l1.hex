402734
40eadc
40def1
40ede6
40eadc
40def1
40ede6
40eadc
41c122
413217
4138c0
41441a
413217
4138c0
41441a
413217
42ccb6
42edc3
421115
421533
42edc3
421115
421533
42edc3
43efdd
43c8ff
43ded0
433b05
43c8ff
43ded0
433b05
43c8ff
406364
40221d
402725
40cfce
40221d
402725
40cfce
40221d
41121d
41092d
4139bb
41db1d
41092d
4139bb
41db1d
41092d
42e72e
42e7f6
42f51c
42ed1b
42e7f6
42f51c
42ed1b
42e7f6
431d3c
43b1d4
43fa06
43d5ba
43b1d4
43fa06
43d5ba
43b1d4
