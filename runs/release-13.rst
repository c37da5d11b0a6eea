release-13: release 1.8's release run repeated on the documents' revision (487ad72)
===================================================================================

``make signoff JOBS=8`` on a clean checkout of 487ad72 (``build/`` empty), the first commit
after release 1.8's release run (0f13f97, ``runs/release-12.rst``) whose changes reach a build
input: comments in the respin's flow scripts, the documents, a report script and its make
target. It rebuilt the seven layouts from the RTL to GDS, extracted them at ss, tt and ff, wrote
the views and pictures and ran the five sign-off configurations with ``--record`` beside the
project's measurements, as ``runs/release-12.rst`` describes. It started at 09:24 and ended at
11:14 with exit 2.

The grade's and ECO 3's sign-offs stopped on a full disk: old build folders of earlier release
runs outside the project had filled the file system, and both failed in the grid and macros
checks with ``OSError: [Errno 28] No space left on device``. Every other step had passed by
then. With the old folders removed, the two steps were run again in the same checkout with the
same make targets (``make signoff-85mhz``, ``make signoff-eco3``, side by side, 11:21 to
12:09); both passed.

Verdicts
--------

.. code-block:: text

   signoff/demod_lane_respin.toml (the respin, release 1.8)
   SIGNOFF PASS demod_lane_respin: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_eco3.toml (ECO 3, release 1.7; run again after the disk was freed)
   PASS  frozen       10 of 10 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS demod_lane_eco3: 30 passed; not applicable: lock, levels, faults, record

   signoff/demod_lane_85mhz.toml (the 85 MHz grade, release 1.6; run again after the disk was freed)
   SIGNOFF PASS demod_lane_85mhz: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_compact.toml (the compact derivative, release 1.5)
   SIGNOFF PASS demod_lane_compact: 29 passed; not applicable: lock, frozen, levels, faults, record

   signoff/demod_lane_eco2.toml (ECO 2, release 1.4)
   SIGNOFF PASS demod_lane_eco2: 30 passed; not applicable: lock, levels, faults, record

   make measure-respin: all 20 checks pass
   make measure-eco3, measure-85mhz, measure-compact: all 17 checks pass; make measure-eco2: all 16 checks pass
   make measure-before: measure and measure-eco1 fail on the lane tree's shift insertion at ss alone, as expected
   capture-before: release 1.2 shows none of its gate faults in capture
   check_views: PASS (the respin, the compact derivative, the grade, ECO 3)
   respin-pins, compact-pins, 85mhz-pins, eco3-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)

The seven final DEFs are those of release 1.8's release run, byte for byte (sha256 396c6c72...,
ab523c0c..., d657c6e4..., 0d03ee26..., b7ea9427..., 41c8f6f5..., 652ed251...), the respin's
picture equals ``runs/release-12.png`` byte for byte, and the views equal the committed ones.
Each sign-off's ``--record`` wrote the same figures to ``runs/signoff.csv`` as before, and every
measurement printed the same figures as in ``runs/release-12.rst`` (respin: setup +0.269 ns at
ss, hold +0.120 ns at ff, 141.46 mW, 47,095 cells; the reset's assertion at ``u_coef`` setup
+1.780 ns at ss, hold at least +0.496 ns at ff; port registers within 49.7 um, path cells within
127.5 um; SRAM hold 0.337 / 0.220 ns). The figures in the README stand for both runs.
