R05: sign-off of the top's layout, timing and clocks
====================================================

The sign-off command ran the checks slack, electrical, clocks, placement and routing on the routed top of run R03, with the partition by its final views (``signoff run signoff/juliaca.toml --only slack,electrical,clocks,placement,routing -j 4``, 55 minutes, most of it in the clocks check). A whole run of the top was not made in this round.

The first such run, on a layout before the repair on extracted wires existed, failed three slack items::

    FAIL  slack        39 of 42 items passed
      setup/func/SS: -0.009917 ns, u_bank3/wb_tagres[39] to u_result_merge.vic_data[21]
      hold/func/FF and hold/shift/FF: -0.00425 ns, rxdat_flit[265] to u_rxdat.ingress_flit[265]

The flow's own extraction had read +1.6 ps and -2.7 ps on these paths. The repair stage on extracted wires, with 15 ps of setup and 5 ps of hold margin (run R03), cleared them::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.024143 hold_slack_ns=0.010145 wire_length_um=1.0874e+06

=================== ============== ==============
figure              first run      second run
=================== ============== ==============
setup WNS           -9.9 ps        +24.1 ps
hold WNS            -4.3 ps        +10.1 ps
failing endpoints   13             0
=================== ============== ==============

The top's slack is timed with the partition's Liberty views as given, so it leaves out paths inside the partition. Flat timing of the whole block (``make flat-timing``) covers those and passed (run R03). Not run here: the bench-driven checks, equivalence and RTL checks, structure, crossings, power, static IR drop, DRC, LVS and levels of the top.
