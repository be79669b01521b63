801515
800000
803b24
801700
801b25
802027
802316
800005
811102
810b00
813002
813600
81022d
810931
814327
810000
82001f
821000
820000
820111
821000
820000
82400c
820014
830005
830014
830000
830000
830000
833900
83005e
833b04
803844
800200
802a39
80331e
800000
801608
800211
800000
800011
800024
800000
800000
803446
800c18
800100
800015
811a0c
810000
813435
811516
810034
810100
81232a
810a00
81210f
81380a
810003
810600
814573
810036
810200
810b00
820801
82001e
821837
820000
82281b
82001d
820000
820000
820006
822e26
820045
820000
820000
820026
820000
820d10
83077f
834500
830000
830000
835c5e
830022
830100
83662f
830021
836300
830047
83264a
831100
830000
831e05
831b7e
