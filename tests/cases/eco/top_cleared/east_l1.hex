40c0b1
40d2db
40e41f
402028
40d2db
40e41f
402028
40d2db
412b62
41d51e
41dbd6
4110a5
41d51e
41dbd6
4110a5
41d51e
4211cb
422b10
421ffb
420ceb
422b10
421ffb
420ceb
422b10
43e064
43f64f
43c841
4302ec
43f64f
43c841
4302ec
43f64f
401a15
400bda
40e809
40f3f6
400bda
40e809
40f3f6
400bda
410e39
41ea1e
4114f1
411fb9
41ea1e
4114f1
411fb9
41ea1e
42f7ba
42fa20
421603
420d23
42fa20
421603
420d23
42fa20
4353ca
432dff
43d63f
43ba3a
432dff
43d63f
43ba3a
432dff
