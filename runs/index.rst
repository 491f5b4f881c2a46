Runs
====

Each row is one run of the flow on one level. Setup figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 25 ps setup uncertainty, ideal clocks and the placer's wire estimate, at the frozen period (869.6 ps) and at the 1.2 GHz period (833.3 ps). Hold, overflow and DRC are not measured before the clock tree and routing, and stand as a dash. From R03 on, setup and hold come from extracted wires with propagated clocks (R03's top figures from the flow's own extraction, the others from the sign-off command), overflow is that of global routing and DRC is the router's violation count. R13 is a trial of the timing ECO on the pre-closure base, timed at 833.3 ps only. ECO rows (R16, R17) give the rounds' own extraction, and sign-off and release rows (R18, R19) the sign-off command's. R19 is the release run of 1.0, from a clean clone. R22 rows are release 1.1's functional ECO of each revision's top on the round's own extraction (fix: the 1.15 GHz base; fix ECO: the 1.2 GHz revision), and R23 rows its sign-off runs. R24 is the release run of 1.1, from a clean clone. R25 rows are the sign-off runs of all six configurations with ``--record`` in one ``make signoff``, from a clean clone. Cells are placed standard cells without taps. Utilization counts cells, taps and macros over the core (at the top, the partitions too).

===== ======== ============= ================ ============== ============== ====== ======== ===== ================ ===========
run   level    source        stage            WNS 869.6 ps   WNS 833.3 ps   hold   overflow DRC   cells            utilization
                                               (TNS)          (TNS)
===== ======== ============= ================ ============== ============== ====== ======== ===== ================ ===========
R01   tag_bank working tree  placement        +4.8 (0)       -17.5 (-691)   \-     \-       \-    24,752           56.3%
R01   juliaca  working tree  placement        +18.1 (0)      -18.2 (-192)   \-     \-       \-    49,971           79%
R02   tag_bank abf012c       placement        +37.8 (0)      +18.3 (0)      \-     \-       \-    25,219           52.6%
R02   juliaca  abf012c       placement        +19.0 (0)      -17.3 (-192)   \-     \-       \-    50,762           79%
R03   tag_bank 421f70c       GDS              +16.6 (0)      \-             +10.5  0        0     25,321           52.6%
R03   juliaca  421f70c       GDS              +16.8 (0)      \-             +10.4  0        0     62,806           80%
R04   tag_bank 421f70c       sign-off         +16.6 (0)      \-             +10.5  0        0     25,321           52.6%
R05   juliaca  421f70c       sign-off         +24.1 (0)      \-             +10.1  0        0     62,806           80%
R06   tag_bank 3baf851       GDS              +28.0 (0)      \-             +9.9   0        0     25,423           52.6%
R06   juliaca  595336e       GDS              +13.3 (0)      \-             +9.7   0        0     62,530           80%
R07   tag_bank 3baf851       sign-off         +28.4 (0)      \-             +8.4   0        0     25,423           52.6%
R08   juliaca  595336e       sign-off         +11.4 (0)      \-             +9.3   0        0     62,530           80%
R09   tag_bank 2481fdb       sign-off         +28.4 (0)      \-             +8.4   0        0     25,423           52.6%
R10   juliaca  d7a18d6       grid, IR         \-             \-             \-     \-       \-    62,530           80%
R11   juliaca  db16a5d       GDS, IR          +16.0 (0)      \-             +10.0  1,490    0     62,957           80%
R12   tag_bank 50dbb78       placement        +32.5 (0)      +2.9 (0)       \-     \-       \-    24,580           52.2%
R12   juliaca  50dbb78       placement        +34.7 (0)      -1.6 (-3.6)    \-     \-       \-    56,227           79.6%
R12   tag_bank 79de0eb       placement        +35.5 (0)      +1.1 (0)       \-     \-       \-    22,824           51.8%
R12   juliaca  79de0eb       placement        +54.1 (0)      +17.8 (0)      \-     \-       \-    55,909           79.5%
R13   tag_bank e861087       ECO trial        \-             +17.5 (0)      +8.4   \-       0     25,423           52.6%
R13   juliaca  e861087       ECO trial        \-             +4.1 (0)       +5.6   \-       0     62,957           \-
R14   tag_bank 2621fd0       placement        \-             -1.7 (-1.7)    \-     \-       \-    23,310           52.0%
R14   tag_bank 2621fd0       sign-off         +10.5 (0)      \-             +11.6  22       0     23,310           52.0%
R14   juliaca  2621fd0       placement        \-             -10.3 (-13.9)  \-     \-       \-    57,722           80%
R15   juliaca  2621fd0       sign-off         +17.9 (0)      -18.6 (-25.9)  +8.6   1,604    0     57,722           80%
R16   tag_bank 2621fd0       ECO              \-             +6.3 (0)       +6.5   \-       0     23,310           52.5%
R16   juliaca  2621fd0       ECO              \-             -0.0 (-0.0)    +9.9   \-       0     57,722           80%
R17   juliaca  0401157       ECO              \-             +7.8 (0)       +9.9   \-       0     57,724           80%
R18   juliaca  0401157       sign-off         \-             +18.4 (0)      +8.6   \-       0     57,724           80%
R19   tag_bank 91171eb       release          +10.5 (0)      \-             +11.6  \-       0     23,310           52.0%
R19   juliaca  91171eb       release          +17.9 (0)      \-             +8.6   \-       0     57,722           80%
R19   tag_bank 91171eb       release ECO      \-             +6.3 (0)       +6.5   \-       0     23,310           52.5%
R19   juliaca  b4c0923       release ECO      \-             +18.4 (0)      +8.6   \-       0     57,724           80%
R22   juliaca  dd6b274       fix              +18.6 (0)      \-             +8.7   \-       0     57,835           80%
R22   juliaca  dd6b274       fix ECO          \-             +7.8 (0)       +8.7   \-       0     57,837           80%
R23   juliaca  495d1a0       sign-off fix     +17.9 (0)      \-             +8.0   \-       0     57,835           80%
R23   juliaca  65ba2cd       sign-off fix ECO \-             +18.4 (0)      +8.0   \-       0     57,837           80%
R24   tag_bank 65ba2cd       release          +10.5 (0)      \-             +11.6  \-       0     23,310           52.0%
R24   tag_bank 65ba2cd       release ECO      \-             +6.3 (0)       +6.5   \-       0     23,310           52.5%
R24   juliaca  65ba2cd       release fix      +17.9 (0)      \-             +8.0   \-       0     57,835           80%
R24   juliaca  3d430f6       release fix ECO  \-             +18.4 (0)      +8.0   \-       0     57,837           80%
R25   tag_bank c3cd625       record           +10.5 (0)      \-             +11.6  \-       0     23,310           52.0%
R25   tag_bank c3cd625       record ECO       \-             +6.3 (0)       +6.5   \-       0     23,310           52.5%
R25   juliaca  c3cd625       record           +17.9 (0)      \-             +8.6   \-       0     57,722           80%
R25   juliaca  c3cd625       record ECO       \-             +18.4 (0)      +8.6   \-       0     57,724           80%
R25   juliaca  c3cd625       record fix       +17.9 (0)      \-             +8.0   \-       0     57,835           80%
R25   juliaca  c3cd625       record fix ECO   \-             +18.4 (0)      +8.0   \-       0     57,837           80%
===== ======== ============= ================ ============== ============== ====== ======== ===== ================ ===========

Records
-------

.. toctree::

   r01_trial_placement
   r02_partition_resize
   r03_routed_levels
   r04_signoff_tag_bank
   r05_signoff_juliaca_partial
   r06_review_fixes
   r07_signoff_tag_bank
   r08_signoff_juliaca
   r09_signoff_tag_bank_mutants
   r10_top_grid_experiment
   r11_top_grid
   r12_long_paths
   r13_eco_trial
   r14_signoff_tag_bank
   r15_signoff_juliaca
   r16_eco_closed_base
   r17_eco_useful_skew
   r18_signoff_juliaca_eco
   r19_release
   r20_mutant_survivors
   r21_result_starve
   r22_functional_eco
   r23_signoff_fix
   r24_release_1_1
   r25_records
   r26_status_bench
