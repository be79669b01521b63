804f46
801c11
801c11
801c11
801c11
801c11
801c11
801426
81345b
811e1a
811e1a
811e1a
811e1a
811e1a
811e1a
810d28
825047
824031
824031
824031
824031
824031
824031
820c15
835b3c
83460a
83460a
83460a
83460a
83460a
83460a
831d12
