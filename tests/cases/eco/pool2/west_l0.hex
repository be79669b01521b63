00811d
012635
02a938
03a863
0437b4
05830e
06208d
07c448
084d96
096c44
0a09c9
0be7c0
0ce2a5
0d3086
0ed6a4
0f5284
