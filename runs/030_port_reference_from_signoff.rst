Port budgets from the sign-off command's reference register
===========================================================

Runs 34 to 36 counted the top's link and scan budgets in the flow from
another register than the sign-off command does (``029_port_reference_and_vault_pins.rst``).
The sign-off command reads the hand-off SDC, whose helper takes the
register nearest the mean ``clk_core`` arrival; run 36's ECO took the one
furthest east within 3 ps of it, and the place-and-route tool's branch of
the helper, which earlier ECOs used, counts other registers into the mean.
The pick decides how much clock path a port register shares with the
reference, so a pass in the flow was no pass at sign-off (run 34: +4.2 ps
in the flow, -8.2 ps at sign-off).

Run 37 is the whole top rebuilt from ``d06086b`` at 8 threads, with the
vault of ``make`` unchanged (run 31V's layout: its whole sign-off run on
this checkout reads the same 16 figures into ``runs/signoff.csv``).

The reference register
----------------------

The top of run 37 was first routed up to its routing ECO (``5_eco.odb``,
fill in, OpenROAD's extraction of its DEF) and timed at SS in three ways:

.. list-table::
   :header-rows: 1

   * - session
     - register picked
     - time
   * - OpenROAD, SDC with the tree built (the helper's own pick)
     - ``u_link_rx2.port_data[122]``, 0.0011 ps from the mean of
       1,061.3710 ps
     - 7.5 minutes for the SDC at 8 threads, 14 at one
   * - OpenROAD, SDC read before the tree, then
       ``port_reference_pick``
     - ``u_link_rx2.port_data[122]``, 17,676 registers
     - 26 s
   * - place-and-route tool, same SPEF, ``port_reference_pick``
     - ``u_link_tx2.tx_data[65]``, mean 1,061.4004 ps; it puts
       ``u_link_rx2.port_data[122]`` 0.057 ps from the mean
     - 1 s

The six registers nearest the mean lie within 0.01 ps of it. The place-and-route
tool's timing of the same layout and SPEF moves single registers' arrivals
by up to 0.09 ps from OpenROAD's, which is enough to change the pick, so
the pick has to be made in OpenROAD. At FF the helper (14 minutes) and
``port_reference_pick`` in run 37's survey stage both took
``u_link_rx2.port_data[127]``.

The fix (``d06086b``): every extraction of the top's timing ECO writes the
round's DEF and runs ``flow/open_extraction.tcl`` in OpenROAD, which
extracts it, loads the stage's corner alone, reads
``constraints/honeybee_func.sdc`` as the sign-off command does, finds the
register with ``flow/port_reference.tcl`` and writes its name, which the
stage passes to the SDC as ``port_reference``. The finish stage does the
same for the final SPEF and also reads the SDC with the tree built, so
that the helper picks on its own, and stops unless the two agree.

That comparison was seen to fail once on a bad input: with a copy of
``flow/port_reference.tcl`` that takes the second register in order, the
session on run 37's final DEF picked ``u_link_rx1.port_data[11]`` and
stopped::

    Error: open_extraction.tcl, 74 port reference: the SDC's helper picks
      u_link_rx2.port_data[75]$_DFFE_PP_/CLK, port_reference_pick u_link_rx1.port_data[11]$_DFFE_PP_/CLK

Run 37
------

Up to the routing ECO run 37 repeats run 36. Over the ECO's extractions
and the finish stage the budgets counted from nine different registers:
at SS ``u_link_rx2.port_data[122]``, ``u_spine.g_column[3].g_lane[2].entries[3][72]``,
``u_link_rx2.port_data[72]`` and ``u_link_rx1.port_data[9]`` in the setup
stage, ``u_link_rx2.port_data[77]`` after the hold round, and
``u_link_rx2.port_data[75]`` on the final layout; one spine register at
TT and two at FF. Each round
repaired against the register of its own layout. The setup stage (SS,
OpenROAD's extraction, ps):

.. list-table::
   :header-rows: 1

   * - step
     - worst setup
   * - after routing
     - -59.1
   * - vaults 0 and 6 one entry buffer each (vault 0: inputs -11.9 to
       +16.3, outputs +17.3 to -16.0)
     - -59.1
   * - SLVT twins (116 cells)
     - -59.1
   * - routed repair
     - -45.4
   * - one hold buffer off a late path, 6 ends padded
     - -31.8
   * - late capture round 1, 5 buffers
     - -8.4
   * - late capture round 2, 4 buffers
     - +5.1

The hold stages padded 7, 4 and 304 ends at SS, TT and FF. The finish
stage removed 168 dangling buffers and reads, on OpenROAD's extraction
with the helper's own register: setup +4.7 ps, hold +8.2 ps at SS, no
routing violation, 209,213 um2 of cells and macros (64%).

The sign-off command on run 37
------------------------------

The vault of ``make`` (run 31V's layout) in a whole run
(``signoff run signoff/vault.toml -j 6 --record``), 36 minutes::

    SIGNOFF PASS vault: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its record step wrote the same 16 figures that ``runs/signoff.csv`` held
for run 31V.

The top, in a whole run (``signoff run signoff/honeybee.toml -j 10
--record``), 2 hours::

    PASS  slack        42 of 42 items passed, 6264 s
    PASS  electrical   13 of 13 items passed, 6260 s
    ERROR sdc          0 of 1 items passed, 6453 s
            error run: openroad exited with -15: no output; see .../timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 6453 s
    ERROR clocks       0 of 1 items passed, 6453 s
    ERROR constrained  0 of 1 items passed, 6453 s
    SIGNOFF FAIL honeybee (not signed off): 24 passed; failed: clocks, sdc, constrained,
      exceptions; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Lock, size, structure, design, the testbench, coverage, equivalence, the
RTL match, crossings, the gate-level runs, placement, grid, power, macros,
DRC, IR drop (1.54% on VDD, 1.05% on VSS), LVS, parasitics, electrical,
slack, corners, routing, levels and goals pass; mutants stays open at 25
of 30 with the same survivors as runs 28 to 32 (``signoff/pending``).

The four errors are no verdict on the layout. The constraint audit, the
session in which these four checks are judged, started in both modes
1 hour 43 minutes into the run, once the six timing sessions had ended,
and its two OpenROAD processes were ended four minutes later by a
``kill`` meant for another run's processes. The run then went on to its
end. At the audit's rate on earlier runs (about four hours, both modes
side by side), a whole run takes close to six hours on this layout,
more than was left of the machine's time: clocks, sdc,
constrained and exceptions have no verdict on run 37, and the block is not
signed off.

The slack check's timing reports, worst paths (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +4.7 (``scan_in[0]`` into vault 0)
     - +8.1
   * - func TT
     - +125.6
     - +10.7
   * - func FF
     - +181.5
     - +12.4
   * - shift SS
     - +328.6
     - +8.1
   * - shift TT
     - +437.4
     - +10.7
   * - shift FF
     - +506.4
     - +12.4

The flow's finish stage read +4.7 ps setup at SS on the same register,
so the flow's figure and sign-off's agree to the tenth of a picosecond.
The record step wrote 12 figures (setup +4.694 ps, hold +8.064 ps, power
196.18 mW, 47,994 cells in the size check's count, wire length 3.006 m);
the audit's figures (exceptions, excepted and timed endpoints,
multicycles, max delays) have no value from this run and are no longer
in the file.

The project's own checks (F27)
------------------------------

On the same layouts (``make -k`` of each check):

* scan shift: the vault's 8 chains and the top's 8 chains of 1,570 to
  20,470 flops with its eight vaults, 0 wrong bits (2,086 s);
* four-state runs: both levels pass, control outputs known from
  ``clk_core`` cycle 24 after each of 5 resets;
* flat timing across both levels: setup +4.5 / +179.0 ps and hold +8.1 /
  +7.3 ps at SS / FF in func, setup +290.9 / +482.5 ps and hold +8.1 /
  +7.3 ps in shift (pass);
* clock check: ``clk_core`` latency 1,338.8 / 976.4 / 765.7 ps and skew
  443.2 / 323.9 / 256.0 ps at SS / TT / FF, divided and exported clocks up
  to 1,368.3 ps at SS (fail, pending rows); crossing skew 57.0 / 43.2 /
  35.8 ps in func and 53.7 / 42.0 / 36.3 ps in shift (pass); no clock-path
  slew limit is set in the constraints, so none was checked;
* target scripts: utilization 51.8%, aspect 1.980, channels 10.03 um,
  SLVT 0% in the vault and 6.2% at the top, idle power 13.0%, IR drop of
  the two levels added 1.801% (pass).
