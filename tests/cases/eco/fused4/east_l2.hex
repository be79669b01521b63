800000
800000
801500
802828
800000
803156
80453e
801905
801c3a
800000
800000
800000
80232c
802521
800100
800300
810700
810000
810d10
81090a
810000
812536
813147
81105e
810000
810000
810000
810404
811123
810018
815d0d
81003d
82482b
820000
820002
823100
82001d
820000
820238
820009
820023
824900
820235
820056
820000
820055
827f10
820000
833c22
832900
830a00
833732
830000
832900
830000
830000
830039
837f3e
834100
830000
835800
830000
832100
834d00
842d29
847f00
843a21
840077
844500
840000
84005e
84000b
842a00
840441
843435
84007f
844136
840600
847f06
844904
851924
855948
857f00
850b03
85291d
850015
85002d
850000
855900
850000
850041
850c47
851516
850003
850000
852400
860325
864400
867f00
860000
867e19
860000
860044
860000
863900
860020
860e36
860076
866c00
860000
860000
860000
872804
872600
872b00
87000e
873622
870000
87001e
87001c
871600
870700
873271
87124b
870000
870000
870011
870000
