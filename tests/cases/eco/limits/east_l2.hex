802a2b
800000
801012
801122
810002
812300
811b7f
810000
820000
827f39
827f00
820000
830000
831f45
83477a
830000
800e1c
800000
802932
802b1b
802816
80362f
800000
803600
800008
801c46
800000
800000
813f3e
810000
810011
81001b
810a00
810000
815428
811200
810000
810000
81001b
810000
820800
822500
820d00
820000
820000
826344
820008
820000
820031
823874
821001
820000
830046
832304
830000
830000
830000
83000a
830000
833f2d
831618
830000
833205
830000
