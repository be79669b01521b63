404a57
40ce0c
40dbd5
40ce0c
40dbd5
40ce0c
40dbd5
40ce0c
4133bc
410722
41db2f
410722
41db2f
410722
41db2f
410722
4200bf
42da0b
42f00c
42da0b
42f00c
42da0b
42f00c
42da0b
43f8bd
43b220
43e114
43b220
43e114
43b220
43e114
43b220
444255
44b601
44c6d6
44b601
44c6d6
44b601
44c6d6
44b601
45b512
45581c
4534e5
45581c
4534e5
45581c
4534e5
45581c
