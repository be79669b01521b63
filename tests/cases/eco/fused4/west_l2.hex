800000
801f00
801318
80242a
800000
803c4d
80454a
800016
801534
800000
800000
800000
800f15
802b0a
802f04
800000
811c00
813f42
810208
810019
810000
812f3d
81261c
814523
810c26
810000
810000
810019
811726
811228
813e09
812800
822702
820241
82770d
820008
824757
820000
82451d
820000
825d00
82000f
822e44
822265
820000
822700
82035c
821400
831150
830301
832211
834400
830514
830000
830042
830000
832222
834f00
83005a
831239
830700
830000
836628
830000
843434
84001e
84007f
84331b
84006c
840000
840e1e
840000
840033
842718
844d30
840b2e
841600
840000
843e00
841b00
854252
857700
852800
850049
855e00
85000b
85153e
850000
852a0f
850025
852727
850136
853700
850000
85001f
850000
862102
860066
862c5e
86284e
862a1a
860000
864041
86000f
862915
865f0d
860026
862130
860025
860000
860100
860031
875159
870075
871100
872700
871047
870000
873a00
870600
873b00
870000
876d29
872344
872536
872800
870010
870000
