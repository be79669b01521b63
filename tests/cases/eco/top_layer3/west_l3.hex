c04451
c0f9ec
c0f9ec
c0f9ec
c0f9ec
c0f9ec
c0f9ec
c0f7f6
c15e2f
c10d17
c10d17
c10d17
c10d17
c10d17
c103fc
c11300
c25415
c2e8fd
c2e8fd
c2e8fd
c2e8fd
c2e8fd
c2f3fc
c21123
c3412a
c3f4fc
c3f4fc
c3f4fc
c3f4fc
c3f4fc
c3ebfd
c30021
