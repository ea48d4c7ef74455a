Top placement 1: a 1 mm broadcast without repeaters
=====================================================

First placement of ``zfe_top`` with eight slices by their placed abstract and timing model
(``build/zfe_slice/zfe_slice.lef``, ``zfe_slice_SS.lib``), ``constraints/zfe_top.sdc`` with its mode
unset, ideal clocks and placement parasitics. The die is 1,056.7 x 203.0 um: slices at a pitch of
126.528 um (9.888 um channels), 10 um bands north and south, the west archive region 10 um and the
east region 42.5 um, sized from the top's scan-swapped netlist area at 55 % density.

The setup report at the placed stage::

    setup_wns_ps -1313.6
    setup_tns_ps -1907719.9
    setup_violations 4207

Two causes showed in the worst paths.

* The configuration broadcast: ``u_config_delay.q[1]`` sat at the east end, next to its source,
  and drove ``cfg_threshold[1]`` of all eight slices over 1 mm of wire with one ``BUFx24``.
  ``repair_design`` saw no slew or capacitance limit on the slice model's pins and inserted no
  repeater: 184 fF, a 6 ns slew and 2,004 ps of wire delay to slice 0.
* The phase-0 scan enable ``group_scan_en[0]`` drives the SE pins of about 4,000 top flops and the
  ``scan_en`` pins of slices 0 and 4. ``repair_design`` buffered it as a chain of 35 buffers, and
  ``test_mode`` reached ``u_regs.apb_prdata[31]/SE`` at 1,610 ps against the 909 ps
  ``set_max_delay`` on that input.

``buffer_ports`` also picked ``HB3xp67`` hold cells as port buffers, because the openroad stages
had no ``set_dont_use``; the platform's list (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``) now applies
in every stage, with the flops that have no scan twin.

Fix
---

* ``repair_design -max_wire_length 200`` (the kit's buffer reported a critical length of 173 um).
* A buffer tree on ``group_scan_en[0]`` as on the slice's enable, with the slice pins left on the
  root net so that a far slice never shares a group's buffer with the east-end flops.
* Registers whose output reaches four or more slices are moved to the middle of the south band
  before repair, since wire length gives the placer no reason to move a broadcast driver off its
  source.

==========================  ============  ===============
figure                      run 1         run 2
==========================  ============  ===============
setup WNS (ps)              -1,313.6      see top_place_2
placed cells (with taps)    45,186
==========================  ============  ===============

Hold, routing, overflow and DRC were not run.
