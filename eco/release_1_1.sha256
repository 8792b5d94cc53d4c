39ec909833e56bf878903d411bf39c82494d4a5158a15ab47e2eab7cc6ca0c1c  6_final.def
1e0e1b7d08dd30c5d83c62b044dd56be289c18c51e05b9b2ebf704938b8d84f7  6_final.v
