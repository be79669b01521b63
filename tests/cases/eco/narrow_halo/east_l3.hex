c0dfec
c118f2
c2457c
c33521
c0b3d4
c0e0e8
c0f0f5
c00bf9
c0f4ff
c02208
c0f2e8
c02f1e
c008ff
c1fe4c
c100c5
c1d70a
c1c7e0
c1374c
c1e301
c1d508
c102b8
c166c0
c20424
c2c415
c21748
c268d3
c250c8
c22ab0
c2f0fa
c2ea51
c2191d
c354ea
c3135f
c333f3
c31032
c349ca
c32f17
c31576
c3e94c
c3ef2f
