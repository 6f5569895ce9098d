c8ebfe70d86c3a70e27a1cc9513d599adaeb588ad201646dba52a2bce6d38fe4  build/eco_a/final.def
96fda1be294354f241f10cf48e3757fcc459dbe2afcb3dc89e3ac831ce3fe76a  build/eco_b/final.def
