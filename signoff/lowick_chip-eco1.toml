include = ["signoff/lowick_chip.limits.toml", "signoff/lowick_chip.common.toml"]
name = "lowick_chip-eco1"
design = "eco/design.json"

# The release's flow folder holds the database that the ECO starts from; make signoff passes its own.
[vars]
work = "build/flow"
eco = "build/eco1"

[files]
synth = "$eco/synth/results/ihp-sg13g2/lowick_chip/base/1_2_yosys.v"
odb = "$eco/flow/results/ihp-sg13g2/lowick_chip/eco1/6_final.odb"
gds = "$eco/flow/results/ihp-sg13g2/lowick_chip/eco1/lowick_chip.gds"

# FROZEN LAYOUT
[frozen]
start = "$work/results/ihp-sg13g2/lowick_chip/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The seven new registers are clock tree sinks that the start lacks. The removed cells are those whose logic the
# patch replaced, left without loads: the list of E8's patch step (eco1_removed_cells.txt, written by
# flow/eco1_patch.py). The last two are cells on the phase path that the repair step upsized, and its legalizer moved
# them by one row or 19 um, where the larger size did not fit.
except = [
  "u_core.u_freq_est.est_sign*", "u_core.u_remap.bin0_sign_reg*", "u_core.u_remap.pass_sign_reg*",
  "u_core.u_remap.u_accumulator.bin0_owned_reg*", "u_core.u_remap.u_accumulator.first_add_reg*",
  "u_core.u_remap.u_accumulator.first_pending_reg*", "u_core.u_remap.above_locked_reg*",
  "_091489_", "_091506_", "_091519_", "_091532_", "_091545_", "_091546_", "_091548_", "_091551_",
  "_091553_", "_091555_", "_091557_", "_091559_", "_091560_", "_091562_", "_091575_", "_091576_", "_091578_",
  "_091584_", "_091585_", "_091588_", "_091594_", "_091597_", "_091601_", "_091603_", "_091605_", "_091607_",
  "_091609_", "_091611_", "_091613_", "_091615_", "_091618_", "_091625_", "_091628_", "_091630_", "_091631_",
  "_091633_", "_091635_", "_091637_", "_091640_", "_091642_", "_091644_", "_091647_", "_091656_", "_091659_",
  "_091661_", "_091662_", "_091664_", "_091666_", "_091668_", "_091670_", "_091674_", "_091681_", "_091684_",
  "_091686_", "_091687_", "_091689_", "_091691_", "_091693_", "_091695_", "_091698_", "_091702_", "_091706_",
  "_091712_", "_091714_", "_091716_", "_091718_", "_091720_", "_091722_", "_091726_", "_091734_", "_091737_",
  "_091739_", "_091740_", "_091742_", "_091744_", "_091746_", "_091749_", "_091757_", "_091758_", "_091762_",
  "_091764_", "_091766_", "_091767_", "_091769_", "_091770_", "_091772_", "_091774_", "_091775_", "_091777_",
  "_091778_", "_091781_", "_091787_", "_091789_", "_091790_", "_091792_", "_091794_", "_091796_", "_091798_",
  "_091800_", "_091802_", "_091805_", "_091808_", "_091809_", "_091817_", "_091821_", "_091823_", "_091825_",
  "_091827_", "_091829_", "_091831_", "_091833_", "_091836_", "_091839_", "_091843_", "_091844_", "_091848_",
  "_091852_", "_091854_", "_091856_", "_091858_", "_091860_", "_091862_", "_091864_", "_091866_", "_091868_",
  "_091871_", "_091872_", "_091876_", "_091880_", "_091882_", "_091884_", "_091886_", "_091888_", "_091889_",
  "_091891_", "_091892_", "_091895_", "_091901_", "_091907_", "_091909_", "_091910_", "_091912_", "_091914_",
  "_091916_", "_091918_", "_091920_", "_091922_", "_091924_", "_091926_", "_091931_", "_091934_", "_092085_",
  "_092089_", "_092091_", "_092094_", "_092096_", "_092098_", "_092099_", "_092100_", "_092103_", "_092104_",
  "_092107_", "_154254_", "_154256_", "_168932_", "_168933_", "_168935_", "_168936_", "_168939_", "_168940_",
  "_168942_", "_168943_", "_168945_", "_168946_", "_168950_", "_168951_", "_168953_", "_168954_", "_168956_",
  "_168957_", "_168960_", "_168961_", "_168963_", "_168964_", "_168966_", "_168967_", "_168970_", "_168971_",
  "_168973_", "_168974_", "_168976_", "_168977_", "_171809_", "_171823_", "_171830_", "_171840_", "_171851_",
  "_172828_", "_172829_", "_172830_", "_176826_", "_181501_", "_181502_", "_181506_", "_181510_", "_181512_",
  "_181513_", "_181517_", "_181518_", "_181525_", "_181526_", "_181530_", "_181531_", "_181535_", "_181536_",
  "_181542_", "_181543_", "_181547_", "_181549_", "_181553_", "_181555_", "_181556_", "_181560_", "_181561_",
  "_181565_", "_181571_", "_181577_", "_181582_", "_181587_", "_181592_", "_181598_", "_181603_", "_181608_",
  "_181613_", "_181618_", "_181624_", "_181629_", "_181634_", "_181639_", "_181643_", "_181649_", "_181654_",
  "_181660_", "_181667_", "_181674_", "_181680_", "_181685_", "_181690_", "_181695_", "_181700_", "_181706_",
  "_181712_", "_181718_", "_181724_", "_181728_", "_181734_", "_181739_", "_181744_", "_181749_", "_181754_",
  "_181760_", "_181765_", "_181771_", "_181776_", "_181781_", "_181786_", "_181791_", "_181796_", "_181801_",
  "_181805_", "_181811_", "_181817_", "_181822_", "_181827_", "_181832_", "_181838_", "_181843_", "_181848_",
  "_181853_", "_181858_", "_181863_", "_181868_", "_181873_", "_181877_", "_181881_", "place17441", "place17462",
  "place17478", "place17957", "place18066", "place19065", "place19066", "place19067", "place19859", "place20757",
  "_091509_", "u_core.u_remap.read_fraction_reg[9]$_DFF_P_",
]
reason = "Release 1.2 is a functional ECO on release 1.0's final database. The floor rule and the pair rule add seven registers, which join the clock leaf nets of their neighbours, and replace the gates whose logic changed; every other cell keeps its place."

# ECO SIZE
# Set from the plan before the first run. The floor rule: about 40 gates for the threshold and 40 for bin 0's sign,
# six registers, the cordic entry cones that the rotation phase feeds (135 cells added and 32 removed in release
# 1.1). The pair rule: a 64-way read of the lock flags, one register, a 16-bit select ahead of the phase adder, and
# new copies of the adder and of the phase word, last phase and rotation phase registers' inputs (about 250 gates
# added and 150 removed), and the repair that follows.
# The plan was revised after E7 and E8. The don't-care stand-ins of the phase word's bit 7 cones do not prove, so
# those cones are copied whole, and the patch adds 593 cells (11 of them antenna diodes) where the plan had about
# 330. The repair and timing steps add 54 more (647 in E8). Cells added was 600 in the plan and is 700. Nets
# rerouted was 1,500 and is 1,800: the patch changes the pins of 1,137 nets, the route step's own route moves
# neighbouring nets, and repair, antennas and timing reroute about 120 (1,740 in E8). Cells moved was 0 and is 2,
# since the repair step upsized two start cells on the phase path and its legalizer moved them.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 1800
