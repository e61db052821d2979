# release 1.4's layout E2 as make builds it from commit 80d1935: routed DEF and netlist
fe53ccb82c1a0a3db28a3fcabffd52af589e1dea5e7a2468a08e49c27b7528f6 def
5a975001203de5fb5d212bdd2afc080dd15443b40f34c6f4fe6401ea68533c6f netlist
