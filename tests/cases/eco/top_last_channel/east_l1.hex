400a55
402819
40fbd6
402819
40fbd6
402819
40fbd6
402819
41cc1e
410bd2
4101c7
410bd2
4101c7
410bd2
4101c7
410bd2
42c823
423936
424217
423936
424217
423936
424217
423936
43ded1
430fe1
4303fd
430fe1
4303fd
430fe1
4303fd
430fe1
445e04
44bff6
44d717
44bff6
44d717
44bff6
44d717
44bff6
45cab5
45f2f9
454cf8
45f2f9
454cf8
45f2f9
454cf8
45f2f9
