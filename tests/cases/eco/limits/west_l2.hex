803900
800000
800727
800600
810000
811900
81002e
81090a
821500
824909
823300
820000
833900
83002f
830058
830000
801d14
800000
802014
801313
80444e
802a0a
800000
800000
800000
803d14
800000
80000f
81361f
810010
810122
81181e
810513
81000c
810910
810000
810000
81003a
810000
810702
823625
820019
820000
820b00
821700
824448
823725
820f00
820013
82080f
825721
820000
83000f
830648
830012
830000
830000
83002c
830005
831700
832600
830000
830b00
830c00
800000
800000
800000
800000
800000
80121e
800c0f
801516
800000
800000
800000
802144
811f06
811400
810000
810000
810036
813112
815000
811300
812c2f
810026
810900
812342
820d5b
820000
821474
820000
82003b
822000
820000
827f15
823b67
82002c
822200
823a00
83003d
831d51
830000
830029
83000b
831f00
833b19
83007f
83414a
835172
830000
832700
840000
84004a
842500
840300
841825
843332
843009
847f00
846019
840c00
84491f
840000
850000
850007
857f00
850031
85006d
850000
850000
850b00
851200
85005b
850700
850000
