801d00
801700
803630
801e00
800030
800052
802c12
800000
811008
815900
813600
813900
810015
81003c
81044f
810014
82002e
824800
820000
823500
820018
822816
82004a
82003f
83002a
833320
83001c
832700
830007
830000
830000
83197f
805951
800e15
804229
802936
800000
800024
800000
800000
800000
801100
800000
800000
804520
800606
800300
802206
81122a
810039
814830
810711
810000
810000
813e4f
810022
814000
813941
810000
810000
813b4d
81103c
811a0d
810000
822521
820a00
822c00
820000
822d00
820000
822100
823500
82232f
821b00
827f2b
821700
82002c
822063
820000
820000
831600
830d42
830200
83000e
83133c
830206
830000
83457f
830007
832848
830b4a
830121
832d00
830d00
830021
83117f
