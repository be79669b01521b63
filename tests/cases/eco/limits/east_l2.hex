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
800000
800300
800000
800000
80000e
800b01
80120b
800308
800000
800000
800012
802610
813500
813c03
810005
810000
811946
811800
813f00
816905
813b7f
81021d
810000
810b11
820000
82007f
821a00
820000
82001e
820037
820014
823600
825358
827f3b
824867
820400
832f00
831a00
830220
830038
83347b
831c00
830000
830059
831e1e
830050
831500
830000
840800
840032
840000
844226
840000
840000
843200
846b00
847b3c
84001d
842b00
840000
850034
85003b
85001e
855100
85126d
851300
850000
857f00
85391c
850058
850000
854504
