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
# The 41 new registers are clock tree sinks that the start lacks. The removed cells are those whose logic the patch
# replaced, left without loads: the 349 of E12's patch step (eco1_removed_cells.txt, written by flow/eco1_patch.py).
except = [
  "u_core.u_freq_est.est_sign*", "u_core.u_remap.bin0_sign_reg*", "u_core.u_remap.pass_sign_reg*",
  "u_core.u_remap.u_accumulator.bin0_owned_reg*", "u_core.u_remap.u_accumulator.first_add_reg*",
  "u_core.u_remap.u_accumulator.first_pending_reg*", "u_core.u_remap.holding_reg*", "u_core.u_remap.above_leads_reg*",
  "u_core.u_remap.advance_sum_reg*", "u_core.u_remap.advance_fraction_reg*", "u_core.u_remap.advance_upper_reg*",
  "u_core.u_remap.advance_valid_reg*", "u_core.u_remap.advance_locked_reg*", "_091489_", "_091506_", "_091519_",
  "_091532_", "_091546_", "_091548_", "_091551_", "_091553_", "_091555_", "_091557_", "_091559_", "_091560_",
  "_091562_", "_091567_", "_091573_", "_091575_", "_091576_", "_091578_", "_091579_", "_091584_", "_091585_",
  "_091588_", "_091592_", "_091594_", "_091597_", "_091603_", "_091605_", "_091607_", "_091609_", "_091611_",
  "_091613_", "_091615_", "_091618_", "_091621_", "_091625_", "_091631_", "_091633_", "_091635_", "_091637_",
  "_091640_", "_091642_", "_091644_", "_091647_", "_091652_", "_091656_", "_091659_", "_091661_", "_091662_",
  "_091664_", "_091666_", "_091668_", "_091670_", "_091673_", "_091674_", "_091677_", "_091681_", "_091684_",
  "_091686_", "_091687_", "_091689_", "_091691_", "_091693_", "_091695_", "_091697_", "_091698_", "_091702_",
  "_091706_", "_091710_", "_091712_", "_091714_", "_091716_", "_091718_", "_091720_", "_091722_", "_091725_",
  "_091726_", "_091730_", "_091734_", "_091737_", "_091739_", "_091740_", "_091742_", "_091744_", "_091746_",
  "_091748_", "_091749_", "_091755_", "_091757_", "_091758_", "_091762_", "_091764_", "_091766_", "_091767_",
  "_091769_", "_091770_", "_091772_", "_091774_", "_091775_", "_091777_", "_091778_", "_091781_", "_091787_",
  "_091789_", "_091790_", "_091792_", "_091794_", "_091796_", "_091798_", "_091800_", "_091802_", "_091804_",
  "_091805_", "_091808_", "_091809_", "_091813_", "_091817_", "_091821_", "_091823_", "_091825_", "_091827_",
  "_091829_", "_091831_", "_091833_", "_091836_", "_091839_", "_091841_", "_091843_", "_091844_", "_091848_",
  "_091852_", "_091854_", "_091856_", "_091858_", "_091860_", "_091862_", "_091864_", "_091866_", "_091868_",
  "_091871_", "_091872_", "_091882_", "_091884_", "_091886_", "_091888_", "_091889_", "_091891_", "_091892_",
  "_091894_", "_091895_", "_091900_", "_091901_", "_091907_", "_091909_", "_091910_", "_091912_", "_091914_",
  "_091916_", "_091918_", "_091920_", "_091922_", "_091924_", "_091926_", "_091929_", "_091931_", "_091934_",
  "_092093_", "_092094_", "_092096_", "_092098_", "_092099_", "_092100_", "_092103_", "_092104_", "_092107_",
  "_115581_", "_115587_", "_149970_", "_149972_", "_149974_", "_149976_", "_149986_", "_149988_", "_149990_",
  "_150003_", "_150005_", "_150007_", "_150015_", "_150017_", "_150019_", "_150026_", "_150028_", "_150030_",
  "_154254_", "_154256_", "_154715_", "_154723_", "_154725_", "_168932_", "_168933_", "_168935_", "_168936_",
  "_168939_", "_168940_", "_168942_", "_168943_", "_168945_", "_168946_", "_168950_", "_168951_", "_168953_",
  "_168954_", "_168956_", "_168957_", "_168960_", "_168961_", "_168963_", "_168964_", "_168966_", "_168967_",
  "_168970_", "_168971_", "_168973_", "_168974_", "_168976_", "_168977_", "_171809_", "_171823_", "_171830_",
  "_171840_", "_171851_", "_171857_", "_171861_", "_172828_", "_172829_", "_172830_", "_176826_", "_181501_",
  "_181502_", "_181506_", "_181510_", "_181512_", "_181513_", "_181517_", "_181518_", "_181525_", "_181526_",
  "_181530_", "_181531_", "_181535_", "_181536_", "_181542_", "_181543_", "_181547_", "_181549_", "_181553_",
  "_181555_", "_181556_", "_181560_", "_181561_", "_181565_", "_181571_", "_181577_", "_181582_", "_181587_",
  "_181592_", "_181598_", "_181603_", "_181608_", "_181613_", "_181618_", "_181624_", "_181629_", "_181634_",
  "_181639_", "_181643_", "_181649_", "_181654_", "_181660_", "_181667_", "_181674_", "_181680_", "_181685_",
  "_181690_", "_181695_", "_181700_", "_181706_", "_181712_", "_181718_", "_181724_", "_181728_", "_181734_",
  "_181739_", "_181744_", "_181749_", "_181754_", "_181760_", "_181765_", "_181771_", "_181776_", "_181781_",
  "_181786_", "_181791_", "_181796_", "_181801_", "_181805_", "_181811_", "_181817_", "_181822_", "_181827_",
  "_181832_", "_181838_", "_181843_", "_181848_", "_181853_", "_181858_", "_181863_", "_181868_", "_181873_",
  "_181877_", "_181881_", "_181883_", "_181886_", "_181890_", "_181893_", "_181896_", "_181901_", "_181904_",
  "_181907_", "_181911_", "_181914_", "_181917_", "_181921_", "_181924_", "_181927_", "_181930_", "place17441",
  "place17462", "place17478", "place17957", "place18066", "place19083", "place19084", "place19085", "place19859",
  "place20757", "place20768", "place20769", "place20770", "place20771",
]
reason = "Release 1.2 is a functional ECO on release 1.0's final database. The floor rule and the pair rule add 41 registers, which join the clock leaf nets of their neighbours, and replace the gates whose logic changed; every other cell keeps its place."

# ECO SIZE
# Set from the plan before the first run. The floor rule: about 40 gates for the threshold and 40 for bin 0's sign,
# six registers, the cordic entry cones that the rotation phase feeds (135 cells added and 32 removed in release
# 1.1). The pair rule: a 64-way read of the lock flags, one register, a 16-bit select ahead of the phase adder, and
# new copies of the adder and of the phase word, last phase and rotation phase registers' inputs (about 250 gates
# added and 150 removed), and the repair that follows: 600 cells added, 300 removed, 40 resized, none moved and 1,500
# nets rerouted.
# The lead by the larger sum was planned before its first layout run. It adds a register stage of 34 bits with a tie
# cell each and a 20-bit compare (about 110 cells) and drops the plan's 64-way read of the lock flags (about 40), so
# cells added is 670. Its registers' data, scan and tie nets and the compare's add about 150 nets rerouted, so that
# goal is 1,650.

[[goal]]
figure = "cells_added"
max = 670

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1650
