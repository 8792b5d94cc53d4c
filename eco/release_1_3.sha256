66474260efbf9379bb4d4e2335d8015799085027ff0a18bd9c1b394e0bdfd956  6_final.def
a72f7280b5d269ce525ec23900896093b806c3e71388d7585e4d1b2eebcf1892  6_final.v
