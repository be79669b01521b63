801738
800900
806c1b
800715
810026
817f11
817f68
810000
