# release 1.3's layout F7 as make builds it from commit dca7fe2: routed DEF and netlist
7418766f452ced1f1ad8fcfa145632783a544b9858b479d7e3d0a857017e1ffc def
a9a2870c0fa7ab3e88854a6cbea19c708ecd8c16ca1e9c5fa2dd42dfc45d6b87 netlist
