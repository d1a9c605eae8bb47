.. ----------------------------------------------------------------------------
.. runs.rst : table of layout and sign-off runs
.. ----------------------------------------------------------------------------

Runs
====

Each row is one run of the flow or the sign-off command at full size. Slack
figures are at ss, 1.60 V, 100 C in func mode unless the row says otherwise;
hold is the worst hold slack; area is the standard-cell area with scan flops.
A record of each run that decided something stands beside this table.

====  ========  =======  =============  ========  ========  ==========  ========  =====  ===========  ==========================================
Run   Commit    Engines  Stage reached  WNS, ns   TNS, ns   Hold, ns    Overflow  DRC    Area, um2    Note
====  ========  =======  =============  ========  ========  ==========  ========  =====  ===========  ==========================================
001   926461a   12, 14   synthesis      n/a       n/a       n/a         n/a       n/a    n/a          sizing: 75,611 and 83,744 cells
002   7f7ebf5   14       placement      0         0         +0.273      n/a       n/a    988,891      worst slack +0.430, ideal clocks
002   7f7ebf5   12       placement      0         0         +0.268      n/a       n/a    887,733      trial, worst slack +0.156
002   7f7ebf5   6        placement      0         0         not read    n/a       n/a    578,416      trial floorplan, context stores in band
003   8bef9a5   14       GDS            0         0         +0.120 ff   0         0      n/a          frozen outline; ss worst setup +0.331
004   434a229   14       sign-off       0         0         +0.120 ff   0         0      n/a          SO1: crossings, electrical, clocks, sdc, lvs
005   7492ad8   14       sign-off       0         0         pass        0         0      n/a          SO2: clocks (tt clock slew 272 ps)
006   ab21cff   14       sign-off       0         0         +0.094      0         0      1,174,580    SO3: SIGNOFF PASS, setup +0.362
007   b954b34   14       routed timing  0         0         +0.086 ff   0         0      n/a          clock trees at 0.40 ns fail tt clock slew
008   6d612a0   14       sign-off       0         0         +0.096      0         0      1,165,231    SO4: SIGNOFF PASS, ECO room kept
008   0541c58   14       sign-off       0         0         +0.096      0         0      1,165,231    SO5: make signoff from a clone, PASS
009   3c491f2   14       ECO layouts    0         0         +0.098 ff   0         0      n/a          eco1 32, eco2 49 cells moved or resized
009   0e51cbf   14       sign-off       0         0         pass        0         0      n/a          SO6, eco2: electrical (2 slew pins), stopped
009   e2fbc51   14       sign-off       0         0         pass        0         0      n/a          SO7, eco2: SIGNOFF PASS
009   4e2d74b   14       ECO layout     0         0         +0.098 ff   0         0      n/a          eco2 relaid, flops by the capture unit, 44 cells
010   b8427df   14       sign-off       0         0         +0.096      0         0      1,165,231    SO8, base: release run, SIGNOFF PASS
010   b8427df   14       sign-off       0         0         +0.096      0         0      1,169,534    SO9, eco1: SIGNOFF PASS
010   b8427df   14       sign-off       0         0         +0.095      0         0      1,173,409    SO10, eco2: SIGNOFF PASS
011   549bbf5   14       sign-off       0         0         +0.096      0         0      1,165,231    SO11, base: release run, SIGNOFF PASS
011   549bbf5   14       sign-off       0         0         +0.096      0         0      1,169,534    SO12, eco1: release run, SIGNOFF PASS
011   549bbf5   14       sign-off       0         0         +0.095      0         0      1,173,409    SO13, eco2: release run, SIGNOFF PASS
012   b8e2c95   14       mutants        n/a       n/a       n/a         n/a       n/a    n/a          30 of 30, 20 of 20 in each revision
013   806d4b5   14       timing         0         0         +0.095      n/a       n/a    n/a          eco2 setup: flow +0.095, sign-off +0.377
014   b625495   14       ECO layouts    0         0         +0.098 ff   0         0      n/a          eco1 209 cells, 0 changed; eco2 221, 7 resized
014   f142acb   14       sign-off       0         0         +0.095      n/a       n/a    n/a          eco2 partial: frozen fails on 3 in-place resizes
014   0ba12be   14       sign-off       0         0         +0.096      0         0      1,166,873    SO14, eco1: recorded, SIGNOFF PASS
014   4e8d371   14       sign-off       0         0         +0.095      0         0      1,168,884    SO15, eco2: recorded, SIGNOFF PASS, +0.094
015   058e7a1   14       sign-off       0         0         +0.096      0         0      1,165,231    SO16, base: release run, SIGNOFF PASS
015   058e7a1   14       sign-off       0         0         +0.096      0         0      1,166,873    SO17, eco1: release run, SIGNOFF PASS
015   058e7a1   14       sign-off       0         0         +0.095      0         0      1,168,884    SO18, eco2: release run, SIGNOFF PASS
015   058e7a1   14       hand-off       n/a       n/a       +0.014 ff   n/a       n/a    n/a          base and eco2 views, hold from reg_addr[4]
016   929bf8f   14       ECO layouts    0         0         +0.098 ff   0         0      n/a          eco1 unchanged; eco2 190 cells, 4 resized
016   e31b0e9   14       sign-off       0         0         +0.095      n/a       n/a    n/a          eco2 partial: 3 groups pass, setup +0.175
017   11531bb   14       power          n/a       n/a       n/a         n/a       n/a    n/a          eco2 by part, 220.68 mW; lp plan 107.7 mW
018   e3d8ef8   14       clock tree     -0.073    n/a       -0.031 ff   n/a       n/a    n/a          lp tree step on the base placement, no repair
019   242cbc2   14       lp layout      0         0         +0.092 ff   0         0      n/a          L1, base tree: 111.15 mW, 4.153 ns, +0.150
019   abaf1c1   14       lp layout      0         0         +0.094 ff   0         0      n/a          L2, lp tree: 111.90 mW, electrical fails
019   f3b64db   14       lp layout      0         0         +0.093 ff   0         0      n/a          L3, own tie cells: 3.538 ns, +0.347
019   6fd0dc1   14       lp layout      0         0         +0.069 ff   0         0      n/a          L5, clkbuf_16 root: 113.29 mW, 3.324 ns
020   2ac4783   14       sign-off       0         0         +0.095      0         0      1,168,380    SO19, eco2 of run 016: SIGNOFF PASS, +0.175
021   5ace38d   14       hand-off       n/a       n/a       +0.017 ff   n/a       n/a    n/a          eco2 of run 016 and lp L5: abstracts equal
022   a68a9c7   14       sign-off       0         0         +0.076      0         0      n/a          SO20, lp L5: SIGNOFF PASS, 113.29 mW
023   ac19cc5   14       routed timing  0         0         +0.093 ff   0         0      n/a          base L1: clk_reg insertion 0.812 ns at tt
023   ff4b831   14       ECO layouts    0         0         +0.093 ff   0         0      n/a          routed check times all: eco2 -0.106 to +0.168
023   fd5a3df   14       sign-off       0         0         +0.067      0         0      1,174,970    SO21, base L2: FAIL clocks (163 ps at tt)
023   f79f1ae   14       ECO layouts    0         0         +0.098 ff   0         0      n/a          base L3, SRAM leaves sized; eco1, eco2 on it
023   389b7aa   14       sign-off       0         0         +0.077      0         0      1,172,100    SO22, base L3: SIGNOFF PASS, +0.274
023   389b7aa   14       sign-off       0         0         +0.078      0         0      1,175,030    SO23, eco2 on L3: SIGNOFF PASS, +0.199
023   389b7aa   14       sign-off       0         0         +0.077      0         0      1,173,700    SO24, eco1 on L3: SIGNOFF PASS, +0.274
024   90afae2   14       routed timing  -0.267    -1.721    +0.055 ff   0         0      n/a          base L1: pipeline B product unit at ss
024   9e90498   14       ECO layouts    0         0         +0.048 ff   0         0      n/a          base L2, area_per_period 20: capture 66.4%
024   fcd1884   14       routed timing  0         0         +0.092 ff   0         0      n/a          L4, capture pad 4: +0.117, 15 slew pins over
024   fad9e22   14       ECO layouts    0         0         +0.092 ff   0         0      n/a          L5, slew repair stage; ECOs change no cell
024   6f8d548   14       sign-off       0         0         +0.087      0         0      1,293,930    SO25, base L5: SIGNOFF PASS, +0.472
024   6f8d548   14       sign-off       0         0         +0.086      0         0      1,297,190    SO26, eco2 on L5: SIGNOFF PASS, +0.253
024   6f8d548   14       sign-off       0         0         +0.087      0         0      1,295,640    SO27, eco1 on L5: SIGNOFF PASS, +0.428
025   59c15ad   14       ECO layouts    0         0         +0.096 ff   0         0      n/a          dump clocks: start 54.2%, +0.190; ECOs no cell
025   c56801a   14       sign-off       0         0         +0.091      0         0      1,180,114    SO28, base: SIGNOFF PASS, +0.400, 195.72 mW
025   c56801a   14       sign-off       0         0         +0.091      0         0      1,183,330    SO29, eco2: SIGNOFF PASS, +0.222
025   e263d07   14       sign-off       0         0         +0.091      0         0      1,181,731    SO30, eco1: SIGNOFF PASS, +0.382
====  ========  =======  =============  ========  ========  ==========  ========  =====  ===========  ==========================================
