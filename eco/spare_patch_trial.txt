# Trial metal-only patch: a spare flip-flop of group 6, which serves the register unit on clk,
# takes the NAND of two counter bits of that unit.
# instance           pin  net
spare_g006_nand2_0   A    _000537_           # QN of u_regs.count[114]
spare_g006_nand2_0   B    _000504_           # QN of u_regs.count[81]
spare_g006_nand2_0   Y    spare_g006_patch
spare_g006_flop_0    D    spare_g006_patch
