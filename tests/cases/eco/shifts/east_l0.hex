005447
01838b
0212df
00faab
01aaf1
02131a
003096
0198d7
02fe62
001c02
017f2e
02f60b
