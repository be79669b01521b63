c00000
c00100
c00500
c02c7f
c01000
c00000
c00006
c00000
c11100
c10105
c10001
c10a36
c14700
c10024
c10000
c10000
c2001f
c25400
c20000
c23a00
c21700
c20078
c20035
c20000
c30000
c37f42
c30000
c30000
c30000
c31915
c3005f
c30100
c0254a
c04a36
c00a0d
c03408
c00000
c00003
c0183c
c01340
c1220d
c10000
c10000
c10000
c12c53
c12a34
c1111f
c12a72
