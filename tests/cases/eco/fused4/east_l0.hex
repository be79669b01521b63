0052df
0139b3
02ff0f
03717d
04d4c3
052f6b
06f78e
071170
08d6ce
091a12
0a00d8
0bd889
0cc4a0
0d0e94
0e5cf1
0f40a2
