==================================================
TopMetal2 spacing beside wide lines (run Z)
==================================================

The kit's recommended rule TM2.bR reads: the space between two TopMetal2
lines, where at least one is wider than 5.0 um and the two run side by
side for more than 50.0 um, is at least 5.0 um. The layout of run Y broke
it twice, and neither sign-off's ``drc`` nor any own check showed it::

    lbs_chip:drc:rule/TM2.bR: 2 markers, at (325.04, 1896.00) and (2038.96, 1921.00)

Cause
=====

Both places are between the core ring and a core VDD pad. The flow's own
strap from the pad's TopMetal2 pin to the VDD ring (flow/scripts/pad_straps.tcl)
kept 2 um, the plain TopMetal2 space, from the other supply's shapes. On
the floorplan database it lay 2 um above the VSS strap that pdngen draws
from the ring to the next pad, both 20 um wide:

.. list-table::
   :header-rows: 1

   * - Pad
     - VSS strap (pdngen), x and y in um
     - VDD pad strap, x and y in um
     - Space, run
   * - ``u_pad_vdd_w``
     - 300.00 to 365.08, 1875 to 1895
     - 281.50 to 350.08, 1897 to 1917
     - 2.0 um over 50.08 um
   * - ``u_pad_vdd_e``
     - 1998.92 to 2064.00, 1900 to 1920
     - 2013.92 to 2082.50, 1922 to 1942
     - 2.0 um over 50.08 um

The markers are the centres of these two gaps. The kit's deck writes the
rule as a separation check between TopMetal2 and the part of TopMetal2
wider than 5 um (shrunk by 2.5 um and grown back). A separation check in
KLayout leaves out the edges of the first layer that lie on the second
layer's edges, so an edge of a wide line is never measured against
another wide line: the deck checks a narrow line beside a wide one and
passes two wide lines at any space. Two runs of the kit's ``run_drc.py``
with ``--table=topmetal2`` (recommended rules on, as its log line
``RECOMMENDED enabled: true`` shows) gave:

- on the five pairs of ``tests/cases/wide_space_cases.py``: one marker,
  on ``one_wide`` (a 20 um line 3 um from a 2 um line); none on
  ``both_wide`` (two 20 um lines 2 um apart over 50.08 um);
- on a copy of the chip's GDS with the two straps moved back to 2 um
  (``tests/cases/wide_space_strap_back.py``): no marker, in 49 s.

The same construct is used by the kit's M1.e, M1.f and Mn.e, Mn.f (Metal2
to Metal5) rules.

Fix
===

Commit 5854752 raises the straps' clearance to 5 um. Each strap then
finds room 3 um along its pad, still on the pad's pin: west at y 1900 to
1920, east at y 1925 to 1945. The straps lie outside the core, and no
signal routes on TopMetal2.

Check
=====

Commit 23ef6ba adds ``make wide-space`` (tests/wide_space.py), run in
``make signoff`` beside the sign-off run on the filled GDS. It takes the
merged layer's space pairs under 5 um whose projection on each other is
over 50 um, and keeps a pair when the edge on one side lies, over more
than 50 um, on the edge of the part of the layer wider than 5 um. It fails
on a GDS that does not read, a missing top cell, and a missing or empty
layer; the first three were each tried once.

``make wide-space-cases`` (also in ``make ci``) fails on the cases' GDS
with exactly the two expected markers::

    marker TM2.bR at (25.04, 21.00): space 2.000 um, run 50.08 um
    marker TM2.bR at (30.00, 221.50): space 3.000 um, run 60.00 um
    FAIL wide_space: TM2.bR

and passes none of ``space_met`` (5 um over 100 um), ``short_run`` (2 um
over exactly 50 um) or ``not_wide`` (two 5 um lines). ``make
wide-space-chip-case`` moves the straps back by 3 um on a copy of the
chip's GDS; on run Z's ``base`` GDS the check failed at the two places
given at the top::

    TM2.bR: 226 merged shapes, 220 wider than 5 um, 2 pairs under 5 um over more than 50 um, 2 markers
      marker TM2.bR at (325.04, 1896.00): space 2.000 um, run 50.08 um
      marker TM2.bR at (2038.96, 1921.00): space 2.000 um, run 50.08 um

Run Z
=====

Run Z is one ``make signoff`` on 8 threads from an empty build folder on
this machine, with sign-off command 1.6d: the first whole ``make signoff``
of the current flow, where run Y had come from run W's database. Synthesis
and the floorplan ran first by ``make synth`` and ``make floorplan``; the
floorplan's grid stage was run again after the clearance changed, on the
sources of commit 5854752, and ``make signoff`` then ran every stage from
placement on. The own check ``wide-space`` joined ``make signoff``'s list
(commit 23ef6ba) while the flow ran, before that step was reached; no
source of a stage changed in that time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
   * - synthesis and floorplan
     - 04:23
   * - placement to detailed route and merged GDS (``base``)
     - 04:44
   * - timing ECO (``base_eco``)
     - 05:00
   * - balance passes and both leaf stages (``base_leaf2``)
     - 05:40
   * - kit-Liberty repair, trunk, GDS and fill (``base_kit``, ``base_kit2``)
     - 06:19
   * - electrical stage (``base_elec``)
     - 06:28
   * - sign-off run (1575 s) and the own checks beside it
     - 06:55
   * - own checks after it
     - 06:56

Synthesis started at 04:18, so the whole took about 2 hours 38 minutes.

It ended::

    SIGNOFF OPEN lbs_chip (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
    own checks passed: scan-shift-sim mbist-netlist-sim reset-x-sim clock-trunk floorplan-check antenna-strict macro-inputs wide-space
    own checks passed: em-supply clock-figures mbist-start-timing

    PASS wide_space: TM2.bR
    TM2.bR: 227 merged shapes, 220 wider than 5 um, 0 pairs under 5 um over more than 50 um, 0 markers

``electrical`` is open on the tri-state pads alone, as in run Y. The
sign-off run rewrote runs/signoff.csv with ``--record`` and it came out
byte for byte the same as run Y's. The figures read from run Z's own
reports are run Y's: setup 0 ns at ``scan_lockup_1`` and +0.174 ns at the
worst register (``u_lut_r.addr_fall_q[2]``) in ``func`` at slow, hold
+0.060 ns at fast; register skew 0.286 ns and insertion delay 2.498 ns at
slow, 0.191 ns skew at fast; supply EM 48.2% of the derated limit; 56.54
mW; 36,341 cells. The strap move is outside the core and above the
routing layers, and the flow repeats at a fixed thread count.

Probe of the Metal rules
========================

tests/wide_space.py was run by hand, not as a check of the build, with the
kit's values of Mn.e (wider than 0.39 um, run over 1 um, 0.24 um) and Mn.f
(wider than 10 um, run over 10 um, 0.6 um) on Metal2 to Metal5 of run Z's
filled GDS (``base_elec``). It took under 50 minutes on one core and found
no marker::

    M2.e: 314760 merged shapes, 10656 wider than 0.39 um, 10322 pairs under 0.24 um over more than 1 um, 0 markers
    M3.e: 69514 merged shapes, 9601 wider than 0.39 um, 40622 pairs under 0.24 um over more than 1 um, 0 markers
    M4.e: 17836 merged shapes, 1235 wider than 0.39 um, 0 pairs under 0.24 um over more than 1 um, 0 markers
    M5.e: 9471 merged shapes, 6684 wider than 0.39 um, 2287 pairs under 0.24 um over more than 1 um, 0 markers
    M2.f: 314760 merged shapes, 147 wider than 10 um, 9386 pairs under 0.6 um over more than 10 um, 0 markers
    M3.f: 69514 merged shapes, 85 wider than 10 um, 15497 pairs under 0.6 um over more than 10 um, 0 markers
    M4.f: 17836 merged shapes, 85 wider than 10 um, 3805 pairs under 0.6 um over more than 10 um, 0 markers
    M5.f: 9471 merged shapes, 85 wider than 10 um, 1876 pairs under 0.6 um over more than 10 um, 0 markers
    PASS wide_space: M2.e, M3.e, M4.e, M5.e, M2.f, M3.f, M4.f, M5.f

In none of the pairs under the space does either edge lie, over more
than the run, on a line wider than the rule's width, so the rules do not
apply to them. The probe is not a step of
``make signoff``. M1.e and M1.f were started the same way on the ``base``
GDS and stopped by a 50-minute limit before the end; Metal1 holds every
cell's and macro's own shapes, flattened. Two wide Metal1 lines have not
been checked against each other.
