Run route-20: route-19 rebuilt from a clean checkout
=====================================================

Run route-20 rebuilds route-19 with make from a clean checkout of commit 4c34f9f, whose build
folder started empty. The RTL, constraints and flow are those of route-19, and each stage ran at
the thread count at which route-19 ran it::

    make place FPN_THREADS=8
    make grt FPN_THREADS=4
    make build/fpn/6_final.gds build/fpn/6_final.v FPN_THREADS=7

Stages
------

Every stage database from the floorplan to the final stage and the final netlist are identical,
byte for byte, to route-19's (MD5 of each file). The synthesized netlist differs only in its
source attributes, which name the checkout's path, and the stream differs in 2,148 bytes, every one
of them inside a library or structure header's date stamp. So route-19's layout, its timing and
its sign-off figures rebuild from the committed files.

==================  ===========  ========  =====================
stage               threads      time (s)  same as route-19
==================  ===========  ========  =====================
floorplan, scan,    8            19        yes
power grid
global placement    8            195       yes
detailed placement  8            620       yes
clock tree          4            202       yes
global route        4            651       yes
detailed route      7            2,681     yes
first ECO round     7            4,372     yes
second ECO round    7            1,873     yes
third ECO round     7            1,005     yes
final               7            185       yes
==================  ===========  ========  =====================

The whole build took 3 hours 19 minutes, beside a sign-off run of route-19 for most of that time.

Sign-off
--------

The release sign-off ran from a checkout of commit 32a4ae5 whose build links to route-20's (commits
since 4c34f9f change records, the integration note and the power report script only), with the
lock compared::

    PASS  drc          3 of 3 items passed, 2056 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2444 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS fpn: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are route-19's: +0.093 ns setup at slow, +0.048 ns hold at slow and +0.025 ns at fast,
138.48 mW in BIST, 22.35 frames per second and 45,916 cells. The kit's extra DRC rules, which a
release of this size leaves out, passed with no marker in the whole sign-off of route-19 at commit
4c34f9f on the identical database.

The own checks ran beside it on route-20's database: reset_x, scan_shift (seven clk chains of 994
flops, one of 995 and 137 flops on hclk), bist_cycles (20,541 cycles, every macro passing),
clock_trunk_width, the floorplan check (15 items, 59.2% utilization), and on the release run's power
reports em_derated (Metal5 at 88.5% and Metal1 at 83.3% of the derated limit in BIST) and
peak_power. All pass. ``make handoff`` (3 threads) built the views from route-20 and passed its
checks; they equal route-19's views but for the date stamps of the stream and the SPEF.
