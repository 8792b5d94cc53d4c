a937e1cceac73f3dfcb7a10a7fc823f80b593562ea76e4bd7e2e584db3d1ee7b  6_final.def
77962c193c4d63adea5f5128ec97620588e9a16b9a31236cdd826347ab7b5614  6_final.v
