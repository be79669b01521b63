c04f46
c0f2f8
c0f2f8
c0f2f8
c0f2f8
c0f2f8
c0f2f8
c0f6ed
c1345b
c1fafd
c1fafd
c1fafd
c1fafd
c1fafd
c104fd
c11d15
c25047
c2ed11
c2ed11
c2ed11
c2ed11
c2ed11
c2f4ea
c22824
c35b3c
c3f605
c3f605
c3f605
c3f605
c3f605
c3e8f9
c315e9
