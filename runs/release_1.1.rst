Release 1.1
===========

Release 1.1 of ``tru`` is commit 75d5f9b. It holds release 1.0 unchanged and
revision 1.1, the estimate's clamp flag made in the metal layers of each kit
(run record "Revision 1.1: the metal-only change"). Everything below comes
from one clean checkout of that commit, with ``build/`` empty at the start and
the locked files beside it, on this machine (15 cores) with the tools that
``tools/README.rst`` lists and signoff 1.6d.

Commands and times
------------------

==============================================================  ============  ==========
command                                                         time          result
==============================================================  ============  ==========
``make -j2 THREADS=6 signoff SIGNOFF_FLAGS=--release``          2,434 s       exit 0
``make THREADS=6 views``                                        142 s         exit 0
==============================================================  ============  ==========

The first command synthesized both kits and ran both layouts to GDS, made the
patched copy of the sources and synthesized it, ran the ECO of each kit on the
routed release database, ran the sign-off command with ``--release`` on
``tru_asap7``, ``tru_sg13g2``, ``tru_asap7_eco1`` and ``tru_sg13g2_eco1`` in
turn, and then the project's own checks on the final netlists of both
revisions.

Sign-off
--------

All four levels passed with the release bars and nothing open. The lock and the
record check passed on each, so the release levels' figures equal release
1.0's, and the revision levels' equal those that their ``--record`` runs wrote
to ``runs/signoff.csv``. The four final DEFs are byte for byte those of the
main build, and the release levels' are those of release 1.0. The verdicts and
main figures (excerpts of the revision levels in
``runs/signoff_asap7_eco1.txt`` and ``runs/signoff_sg13g2_eco1.txt``):

.. code-block:: text

   SIGNOFF PASS tru_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tru_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS tru_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tru_sg13g2_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults

================================  ===========  ===========  ===========  ===========
figure                            tru_asap7    asap7_eco1   tru_sg13g2   sg13g2_eco1
================================  ===========  ===========  ===========  ===========
setup slack (ns)                  0.0322       0.0322       0.3870       0.2614
hold slack (ns)                   0.0110       0.0110       0.0500       0.0501
power, typical (mW)               7.4179       7.4180       32.912       32.913
synthesized cells                 20,012       20,014       27,150       27,297
wire length (um)                  106,630      106,790      1,427,100    1,429,000
cells added, removed, moved,      -            0            -            0
resized
nets rerouted                     -            29           -            26
mutants, general draw             30 of 30     29 of 30     30 of 30     29 of 30
mutants, control draw             20 of 20     20 of 20     20 of 20     20 of 20
================================  ===========  ===========  ===========  ===========

The revision levels ran the patched testbench, twelve runs that include the
new checks of the flag and the revision bit, on the patched RTL and in
``gatesim`` on the synthesized and final netlists. On both revision levels one
mutant survived in the general draw: ``~burst_empty`` held at one in burst A's
first-bit term (``tru_servo.sv``), which the release draws had set aside. It
changes an accumulator only in a wedge with a burst length of 0, whose burst
never ends and whose accumulators clear at the next load, so no pin shows it
(verification document, Revision 1.1). It stays listed in the README.

The ASAP7 revision's release draw of the DRC deck was the default one, which
leaves out the window of the read-side cluster. The draw with ``--seed 4`` that
covers it ran on the same layout before the release (run record "Revision 1.1:
the metal-only change") and was not repeated here.

Own checks
----------

=====================================  ======================================  ======================================
check                                  release 1.0                             revision 1.1
=====================================  ======================================  ======================================
four-state reset                       pass, RTL and both netlists (4 runs)    pass, patched RTL and both netlists
SLVT share, ASAP7                      1.33% synthesized, 5.50% placed,        1.21% synthesized, 3.64% routed
                                       3.64% routed
scan trace and shift                   pass on both final netlists             pass on both final netlists
CORDIC holding register                pass, 8 sequences                       pass, 8 sequences, patched RTL
idle power                             6.17% ASAP7, 6.19% SG13G2               6.17% ASAP7, 6.19% SG13G2
=====================================  ======================================  ======================================

Views and read-back
-------------------

``make views`` wrote the views of all four levels and read each set back in a
fresh session: ``READBACK PASS`` on all four, with the hold check of the ports
at the fast view. ``eco/compare_views.py`` then passed on both kits: the LEF of
revision 1.1 equals release 1.0's, and the GDS, netlist, SPEF, SDC of each
mode and the three Liberty views changed, so the chip takes those again
(integration notes, Revision 1.1). The SDCs hold the same budgets, written
against another reference register. The SG13G2 Liberty views differ by at most
0.012 ns in their tables.

Not repeated here: the read-back's faulty copies (``make readback-test-KIT``,
fourteen copies, all failing as intended on both kits at commit 3fef028) and
the power at each corner (``make power-corners``, integration notes). CI
(``.ci/run`` from a fresh clone with an empty HOME) passed on commit 4c6de1b,
whose changes since the release commit are documents, run records and
pictures: 3 passed, 0 failed, 713 s, with the function checks of all four
levels and the release revision check.

Changes since release 1.0
-------------------------

* Revision 1.1: the patches in ``eco/``, the ECO script of each kit and its
  sign-off levels, with the frozen table and the goals of a metal-only change.
* The read-back judges hold at the ports against the budgets' minimum, up to
  the clock transition that the chip must deliver.
* Read power and leakage at every corner in the integration notes.
* The sign-off excerpts of release 1.0 are the release run's.
