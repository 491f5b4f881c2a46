R10: top power grid for the static drop (experiment)
====================================================

The top's static drop missed its 2.0% share in run R08 (VDD 2.24%, VSS 1.87%), about half of it on M9 between bumps by a hand estimate. The layer allows at most 2 um of width (``M9.W.5``, ``M8.W.5``), so wider M9 under a bump means several fingers. In a copy of the build of commit 595336e the top's grid was changed as below, the top was rebuilt from the grid stage on, and the sign-off command ran its grid, power and drop checks (``--only grid,power,ir``). The bumps and their 16 um pads stayed where they were, with five feed points on each finger under a pad.

=========== ========================================== ==============================================
layer       R08                                        experiment
=========== ========================================== ==============================================
M8          1.6 um straps, each rail every 20 um       2.0 um straps, each rail every 20 um
M9          one 1.6 um strap per rail every 40 um      two 2.0 um fingers 6 um apart per rail every 40 um
=========== ========================================== ==============================================

A first try with three fingers 3 um apart lost the middle finger in the grid generator, without a message, and the drop check refused its feed points there. With two fingers::

    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed (234.2 mW)
    PASS  ir           2 of 2 items passed: VDD 1.71 %, VSS 1.57 %

The flow's own timing of the rebuilt top read setup +16.0 ps and hold +10.0 ps. DRC, LVS, routing and the sign-off timing of this grid were not run, because a DRC run of the top takes about 100 minutes, so the change is kept out of the main line until they are. The settings are those of the branch commit "Experiment: top M9 as two 2 um fingers under each bump, M8 2 um wide", whose grid script takes a strap as a group of fingers (``fingers``, ``finger_pitch``) and whose feed-point script puts points on each finger.
