Cache entries from the first synthesis and placement
=====================================================

The plan sets ``ENTRIES`` between 6 and 12 so that the block comes nearest
50,000 placed instances (standard cells after placement and repair, without
taps, fill and decap). We synthesized the full RTL at the planned eight
entries, placed it with repair at 1.25 ns, and repeated both at twelve
entries with the same RTL and settings.

Runs
----

Both runs used the RTL as it stood at the first complete version (run names
``place-e8`` and ``place-e12``), the slow corner with 5% derates and 38 ps
uncertainty, ideal clocks, and the first technology set-up.

==============================  ==============  ==============
figure                          ``place-e8``    ``place-e12``
==============================  ==============  ==============
synthesized cells               33,417          39,771
registers                       10,001          11,467
placed standard cells           39,731          47,050
growth, synthesis to placement  +19%            +18%
SLVT share after repair         0.7%            0.9%
setup WNS at SS after repair    +240.5 ps       +235.2 ps
==============================  ==============  ==============

A sweep of the synthesis alone from 6 to 12 entries gave 30,837 to 38,117
cells, about 1,200 cells per entry, and the placement grows that by about
19%.

Decision
--------

Even at twelve entries the placed count stays below 50,000, so twelve is the
nearest legal value and ``ENTRIES`` is 12. The clock trees and the hold buffers
at the SRAM inputs come on top after clock tree synthesis. Timing gave no
reason against it, since the worst placed path at twelve entries (tag unit to
write-back buffer) kept 235 ps.

The figure is confirmed at the first full pass, before the RTL is frozen.

Not checked
-----------

The per-unit split of the placed count rests on name matching for unnamed
gates (each is counted in the unit of the first named cell that it feeds).
