# Release 1.3: CTRL bit 4 holds the six event counters (doc/plan.rst, "Metal-only change").
# Nets of the base are named as the ECO database of 1.2 names them.
# instance            pin  net

# HOLD REGISTER
# count_hold_n is stored in two flip-flops of group 15 on clk, and each flip-flop's QN gives the
# hold to its own event gates, those of group 15 and those of group 2. Every QN stays on its
# scan chain.
# Next state: count_hold_n_d = !(en ? wdata4 : hold), where en is the CTRL clock gate's enable
# (a CTRL write, or the core in reset) and wdata4 is SCRATCH bit 4's data input (write data
# bit 4 with the reset).
spare_g015_nand3_0    A    _033294_                  # en
spare_g015_nand3_0    B    _033294_
spare_g015_nand3_0    C    _033294_
spare_g015_nand3_0    Y    count_hold_keep
spare_g015_aoi22_0    A1   _033294_
spare_g015_aoi22_0    A2   _033325_                  # wdata4
spare_g015_aoi22_0    B1   count_hold_keep
spare_g015_aoi22_0    B2   scan_spare_g015_flop_0_QN # hold
spare_g015_aoi22_0    Y    count_hold_n_d
spare_g015_flop_0     D    count_hold_n_d
spare_g015_flop_1     D    count_hold_n_d

# EVENTS AFTER THEIR REGISTERS
# Each event register's QN keeps its scan link and feeds a NOR with the hold from the nearest
# hold flip-flop. The counter's loads move to the inverted result, an inverter or a NAND with
# both inputs joined.
spare_g015_nor2_0     A    _013199_                  # event_q[0], IN0_CELLS
spare_g015_nor2_0     B    scan_spare_g015_flop_0_QN
spare_g015_nor2_0     Y    event_counted_0
spare_g015_nand2_0    A    event_counted_0
spare_g015_nand2_0    B    event_counted_0
spare_g015_nand2_0    Y    event_counted_n_0
_064014_              A    event_counted_n_0
_080035_              B3   event_counted_n_0

spare_g015_nor2_1     A    _013200_                  # event_q[1], IN1_CELLS
spare_g015_nor2_1     B    scan_spare_g015_flop_0_QN
spare_g015_nor2_1     Y    event_counted_1
spare_g015_nand2_1    A    event_counted_1
spare_g015_nand2_1    B    event_counted_1
spare_g015_nand2_1    Y    event_counted_n_1
_064015_              A    event_counted_n_1
_080054_              B3   event_counted_n_1

spare_g002_nor2_0     A    scan_spare_g015_flop_1_QN
spare_g002_nor2_0     B    _000889_                  # event_q[2], OUT0_CELLS
spare_g002_nor2_0     Y    event_counted_2
spare_g002_inv_0      A    event_counted_2
spare_g002_inv_0      Y    event_counted_n_2
_069967_              A2   event_counted_n_2
_069968_              C    event_counted_n_2
_073588_              B    event_counted_n_2

spare_g002_nor2_1     A    scan_spare_g015_flop_1_QN
spare_g002_nor2_1     B    net997                    # event_q[3] after its buffer, OUT1_CELLS
spare_g002_nor2_1     Y    event_counted_3
spare_g002_inv_1      A    event_counted_3
spare_g002_inv_1      Y    event_counted_n_3
_060435_              A2   event_counted_n_3
_067493_              A    event_counted_n_3
_072887_              B    event_counted_n_3

spare_g015_nor3_0     A    _000891_                  # event_q[4], OUT0_AHEAD
spare_g015_nor3_0     B    scan_spare_g015_flop_0_QN # C stays tied low
spare_g015_nor3_0     Y    event_counted_4
spare_g015_inv_1      A    event_counted_4
spare_g015_inv_1      Y    event_counted_n_4
_063707_              A    event_counted_n_4
_079870_              B3   event_counted_n_4

spare_g015_aoi21_0    A1   _000892_                  # event_q[5], OUT1_AHEAD
spare_g015_aoi21_0    A2   _000892_
spare_g015_aoi21_0    B    scan_spare_g015_flop_0_QN
spare_g015_aoi21_0    Y    event_counted_5
spare_g015_inv_0      A    event_counted_5
spare_g015_inv_0      Y    event_counted_n_5
_063708_              A    event_counted_n_5
_079894_              B3   event_counted_n_5

# READ-BACK IN CTRL BIT 4
# _039913_ is the inverted OR of some read terms of bit 4, in the term that the reset also
# forces. The hold joins it when CTRL is addressed (_029702_ decodes offset 0x004).
spare_g002_nand2_0    A    _039913_
spare_g002_nand2_0    B    _039913_
spare_g002_nand2_0    Y    read_terms_4
spare_g002_aoi21_0    A1   scan_spare_g015_flop_1_QN
spare_g002_aoi21_0    A2   _029702_
spare_g002_aoi21_0    B    read_terms_4
spare_g002_aoi21_0    Y    read_terms_4_n
_082100_              C2   read_terms_4_n

# FUNCTIONS FOR THE SPARE LIST
serves spare_g015_flop_0   CTRL bit 4 inverted, count_hold_n
serves spare_g015_flop_1   CTRL bit 4 inverted, count_hold_n clone
serves spare_g015_nand3_0  count_hold_n enable inverted
serves spare_g015_aoi22_0  count_hold_n next state
serves spare_g015_nor2_0   IN0_CELLS event held
serves spare_g015_nand2_0  IN0_CELLS event held, inverted
serves spare_g015_nor2_1   IN1_CELLS event held
serves spare_g015_nand2_1  IN1_CELLS event held, inverted
serves spare_g002_nor2_0   OUT0_CELLS event held
serves spare_g002_inv_0    OUT0_CELLS event held, inverted
serves spare_g002_nor2_1   OUT1_CELLS event held
serves spare_g002_inv_1    OUT1_CELLS event held, inverted
serves spare_g015_nor3_0   OUT0_AHEAD event held
serves spare_g015_inv_1    OUT0_AHEAD event held, inverted
serves spare_g015_aoi21_0  OUT1_AHEAD event held
serves spare_g015_inv_0    OUT1_AHEAD event held, inverted
serves spare_g002_nand2_0  CTRL read bit 4, inverted terms
serves spare_g002_aoi21_0  CTRL read bit 4, count_hold
