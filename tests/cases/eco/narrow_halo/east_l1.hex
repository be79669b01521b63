4029e0
40f3e5
40d835
40c3f2
40fffe
4020f7
40c75a
40122a
411b03
41e644
41f500
414ae8
414cfe
412205
41ef7f
41e805
423403
42ed21
420046
42b66e
4213e7
423e14
420bdf
42f7ef
43ba01
43ce63
434014
43bd3c
431ff1
434e39
43d200
43fe2c
44fb2c
44404f
44b921
440715
44fa25
44090d
444826
446b2e
45fc13
45f137
452d1a
45e40c
452e03
4513b1
455fbd
45377c
466f44
4600d8
469fc7
464b11
467035
461139
46ec33
46f2c0
470b21
472303
474af0
470e48
473815
472ada
47fd37
471026
400711
401efd
40dde7
40e4e5
40f50c
40e4f2
40fbfb
400efd
400005
401b2d
41141c
414547
415d0d
414d3b
4110f6
413123
416651
413c3d
412522
410d16
422031
420257
420c10
421f1c
423937
42130c
423f34
42541b
42fb6c
421614
430003
43270e
430054
432315
43f9ff
43153f
43224e
434a3c
43fbea
43ed0f
440343
44fc0c
444a3e
44241d
441138
444e1e
440a5a
447771
44f63f
44122b
451d22
45121a
451e08
451317
452352
450efa
450a24
457c4d
452e29
45fd2d
46ddec
465113
46360a
465b27
4641ed
463732
465536
465551
463ee8
46feca
47630c
47fd27
471257
470b41
473c4c
47130a
477ddb
477251
47154b
473d30
