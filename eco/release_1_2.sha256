08ffb29da243b87107481770c960126ca30715985c788f45d916850e50882867  6_final.def
0a21635bb6dd065a43b4730975bba521242f02020aa76952a4aa60efdc2dd31c  6_final.v
