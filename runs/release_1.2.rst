Release 1.2
===========

Release 1.2 of ``tru`` is commit eac63c3. It holds release 1.0 and revision
1.1 unchanged in layout, and adds speed grade 2, revision 1.1's function on
ASAP7 at 833 ps in release 1.0's footprint (run record "Speed grade 2: closing
833 ps"). Everything below comes from one clean checkout of that commit, with
``build/`` empty at the start and the locked files beside it, on this machine
(15 cores) with the tools that ``tools/README.rst`` lists and signoff 1.6d.

Commands and times
------------------

==============================================================  ============  ==========
command                                                         time          result
==============================================================  ============  ==========
``make -j2 THREADS=6 signoff SIGNOFF_FLAGS=--release``          3,558 s       exit 0
``make THREADS=6 views``                                        245 s         exit 0
==============================================================  ============  ==========

The first command synthesized both kits and ran both layouts to GDS, made the
patched copy of the sources and synthesized it, ran the ECO of each kit on the
routed release database, synthesized the patched sources at 833 ps and ran
the grade's layout to GDS, ran the sign-off command with ``--release`` on
``tru_asap7``, ``tru_sg13g2``, ``tru_asap7_eco1``, ``tru_sg13g2_eco1`` and
``tru_asap7_fast`` in turn, and then the project's own checks on the final
netlists of both revisions and of the grade.

Sign-off
--------

All five levels passed with the release bars and nothing open, the lock and
the record check included, so every level's figures equal those in
``runs/signoff.csv``. The five final DEFs are byte for byte those of the main
build, and the release and revision levels' those of release 1.1. The grade's
excerpt is ``runs/signoff_asap7_fast.txt``.

.. code-block:: text

   SIGNOFF PASS tru_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tru_sg13g2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS tru_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tru_sg13g2_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS tru_asap7_fast: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

==========================  ===========  ===========  ===========  ===========  ===========
figure                      tru_asap7    asap7_eco1   tru_sg13g2   sg13g2_eco1  asap7_fast
==========================  ===========  ===========  ===========  ===========  ===========
period (ns)                 0.941        0.941        5.71         5.71         0.833
setup slack (ns)            0.0322       0.0322       0.3870       0.2614       0.0331
hold slack (ns)             0.0110       0.0110       0.0500       0.0501       0.0116
power, typical (mW)         7.4179       7.4180       32.912       32.913       8.541
synthesized cells           20,012       20,014       27,150       27,297       20,831
wire length (um)            106,630      106,790      1,427,100    1,429,000    115,490
mutants, general draw       29 of 30     29 of 30     29 of 30     28 of 30     29 of 30
mutants, control draw       20 of 20     20 of 20     20 of 20     20 of 20     20 of 20
==========================  ===========  ===========  ===========  ===========  ===========

The revision levels and the grade ran the patched testbench, now with the case
``burst_at_mark`` in the ``servo_p30`` run, on the RTL and in ``gatesim`` on
the synthesized and final netlists. On every level one mutant survived in the
general draw, ``~burst_empty`` held at one in burst A's first-bit term, which
``make check-burst-mutant`` proves to change no output (verification document,
Revision 1.1). The release levels' draws of release 1.1 had set it aside as
equivalent; this draw did not. On ``tru_sg13g2_eco1`` a second mutant survived:
``load_clamp`` left out of the drain condition (``pipeline_busy`` in
``tru.sv``), which the verification document shows equivalent, because
``load_clamp`` is never high without ``load`` in the same OR. The command's own
proof of it did not finish in this draw. Both stay listed in the README; every
draw is above its bar.

The grade's DRC draw is the default one. The seeds that took the other windows
ran on the same layout before the release (``runs/drc_windows.rst``) and were
not repeated here. The excerpts in ``runs/signoff_*.txt`` are now this run's
for all five levels; those of the earlier releases stand in their commits.

Own checks
----------

=================================  ================================  ================================  ================================
check                              release 1.0                       revision 1.1                      speed grade 2
=================================  ================================  ================================  ================================
four-state reset                   pass, RTL and both netlists       pass, patched RTL and both        pass, patched RTL and netlist
                                                                     netlists
SLVT share, ASAP7                  1.33% synthesized, 5.50%          1.21% synthesized, 3.64% routed   2.35% synthesized, 11.85% routed
                                   placed, 3.64% routed
scan trace and shift               pass on both final netlists       pass on both final netlists       pass, 24 of 24 spare flops in
                                                                                                       the clk chains
CORDIC holding register            pass, 8 sequences                 pass, 8 sequences, patched RTL    pass, 8 sequences, patched RTL
idle power                         6.17% ASAP7, 6.19% SG13G2         6.17% ASAP7, 6.19% SG13G2         6.43%
=================================  ================================  ================================  ================================

Views and read-back
-------------------

``make views`` wrote the views of all five levels and read each set back in a
fresh session: ``READBACK PASS`` on all five, with the hold check of the ports
at the fast view up to the chip's 60 ps clock transition. ``eco/compare_views.py``
then passed four times: revision 1.1's LEF equals release 1.0's on both kits,
the grade's LEF equals release 1.0's in size and pins (the footprint gate), and
against release 1.1 the grade changes every view but the LEF (integration
notes, Speed grade 2).

Not repeated here: the faulty copies of the read-back (``make
readback-test-LEVEL``, fifteen copies) and of the footprint (``make
footprint-test``), the grade's spare-flop faults (``make check-spares-test
CHECK_STAGE=fast``) and its moved power windows (``make
power-window-test-asap7_fast``), all of which failed as intended on the same
layouts before the release (verification document). CI (``.ci/run`` from a
fresh clone with an empty HOME) passed on the release commit, 4 passed and 0
failed in 1,415 s at low priority beside this run, and again alone on commit
3bc8753, whose changes since the release commit are records and documents: 4
passed, 0 failed, 1,006 s.

Changes since release 1.1
-------------------------

* Speed grade 2: the level ``tru_asap7_fast`` with its constraints, flow
  settings, sign-off configuration and locked limits; spare flops that are
  scan flops in the chains; the path-class report; the footprint gate in
  ``make views``; its own checks and power at every corner.
* The ASAP7 sign-off settings that every level in the footprint shares moved
  to ``signoff/tru_asap7.footprint.toml``; the release levels' results are
  unchanged.
* The read-back fails when the limits budget a mode that it is not given, and
  a port held constant in functional use needs no setup arc.
* ``make check-burst-mutant`` proves revision 1.1's surviving mutant harmless,
  and the revision's bench gains ``burst_at_mark``.
* The revision 1.1 record names the endpoint-slack script and its settings.
