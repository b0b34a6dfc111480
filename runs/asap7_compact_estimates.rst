Compact derivative, estimates and margins
=========================================

The derivative's flow takes the grade's estimates (the kit's extraction rules,
``tools/estimates.tcl``) and starts from the grade's margins, 5 ps for setup
and 5 ps for hold, with the VT recovery keeping 15 ps of setup. ``make
estimate-table-asap7_compact`` measured them on this level, once on each
attempt's routed layout against the sign-off extraction of that layout's full
run. The table compares endpoint slack, the flow's less sign-off's, so a
positive figure is a flow that reads better than sign-off does. Near-critical
endpoints are those under 100 ps of setup or 30 ps of hold in the flow.

Kept layout (attempt 2, commit a18edeb), near-critical endpoints (ps):

====================================  =======  =====  =====  ======  =====  =====
side                                  setup n  p95    max    hold n  p95    max
====================================  =======  =====  =====  ======  =====  =====
timer: the router's timer, sign-off   447      -0.0   +0.2   4298    +0.0   +0.1
extraction
rules: global route, kit's rules      448      +7.5   +22.8  4258    +1.5   +6.6
rc: global route, flow's wire values  463      +8.2   +19.5  4245    +1.3   +6.4
recovery: the VT recovery's own       480      -3.0   +0.1   4160    +1.1   +2.9
extraction
====================================  =======  =====  =====  ======  =====  =====

Attempt 1 read the same within a few tenths of a picosecond on the timer and
recovery sides (setup max +0.1, hold max +0.1 and +3.4 ps).

On the routed layout the router's timer agrees with sign-off to 0.2 ps, so
the margins serve only for the estimates before routing and for the
recovery's own extraction. The recovery reads setup at least as badly as
sign-off, and hold at most 2.9 ps better, inside its 5 ps hold margin. The
rules and rc sides time the netlist before the VT recovery, which swapped
about 200 cells after global route, so their setup figures (the CORDIC's last
stages, up to +22.8 ps) compare a different netlist and are left out of the
margins, as on the grade. Their hold figures, up to +6.6 ps on scan data pins
and configuration crossings, are covered by the margin and by the hold
repair's guard after global route, which mends any endpoint that misses.
Sign-off then read setup +18.8 ps and hold +7.1 ps, both within the goals, so
the margins stay at 5 and 5 ps.

Both CUTS checks passed first: the VT recovery's cut resistances equal those
of each sign-off run's extraction script. The clock insertion with the chip's
60 ps clock edge at the pins moves the registers by at most 5.9 ps on
``clk`` and 6.0 ps on ``aclk`` at FF (``clock_transition.txt``).
