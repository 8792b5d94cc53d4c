dec4683584298f2597ae0100d2c663cdbc3e36fe550ade80831b7273645a909a  6_final.def
492f69f5d9274f12df93260df30ccce496e972832f61588fe1ca27f2cbe637d6  6_final.v
