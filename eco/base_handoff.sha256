b357ad90f7d54fa7e8b3de77227db95671e633a2387b5dd27ed95de1b6ab484c  build/eco/12_final.def
