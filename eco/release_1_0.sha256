f69c8c22e5255169e8514ac88edd48141ec7f4a4011e14328656f955a8b17cad  6_final.def
12a454efb2cdbf44a260caa44af3a8095f8dbae9ae173b18d13b52006352c80a  6_final.v
