Link gate enables, TSV read hold and an experimental top
=========================================================

The top's sign-off run (run 19) missed setup at func SS from
``linkN_tx_ready`` into the link gates' enables and the transmit counters
(R38), and flat timing of the routed levels read hold 48 to 51 ps short at
the TSV read registers of every vault (R41). This run tried fixes for both,
on a vault and a top built in a scratch folder from commit ``0a0375f`` with
the changes below. All layouts used 8 threads.

Changes
-------

* ``link_tx``: the clock request is ``count != 0 | tx_valid`` and leaves
  ``tx_ready`` out; the count is selected from ``count + arrive`` and that
  less one, so ``tx_ready`` only picks one of them.
* ``link_rx`` and the top: ``rx_valid`` is out of the slice's ``busy`` and
  joins the other, registered terms (held apart by a ``keep``) in the last
  gate ahead of the enable.
* Vault constraints: hold on ``tsv_rd_*`` is budgeted from 60 ps before the
  mean arrival, in both modes.
* Vault tree step: tree buffers left driving nothing once the dividers are
  moved to the entry gate are removed (R42).

A first try put a skid entry in ``link_tx`` so that ``tx_ready`` would
steer only the port register. It passed the testbench, but the top grew by
1,464 cells to 50,019, and it was dropped for the change above (48,451
cells, then 48,522 with the ``rx_valid`` change).

Vault
-----

The vault was rebuilt and given a whole ``signoff run``: SIGNOFF PASS, 28
checks, the record within 2% of ``runs/signoff.csv``. It was rebuilt and
run again from commit ``3bbdf8c``, whose constraints differ from that
scratch copy only in the wording of a comment, with ``--record``: the
same layout and figures, SIGNOFF PASS with 27 checks and the record
written.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - this run
   * - setup SS / TT / FF, func
     - +22.7 / +162.0 / +240.4 ps
     - +18.8 / +161.9 / +240.5 ps
   * - hold SS / TT / FF, func
     - +14.3 / +10.6 / +6.1 ps
     - +26.6 / +13.1 / +9.3 ps
   * - hold FF, shift
     - +1.7 ps
     - +4.3 ps
   * - cell area
     - 8,670.0 um2
     - 8,804.3 um2
   * - IR drop VDD / VSS
     - 0.286 / 0.267%
     - 0.286 / 0.267%
   * - routed cells, SLVT share (target script)
     - 45,962, 0%
     - 47,161, 0%
   * - utilization, routed (target script)
     - 51.8%
     - 52.4%

The tree step printed ``removed clkbuf_leaf_314__14732_, which drove
nothing``. The hold budget cost about 1,200 buffers at the read
registers.

Experimental tops
-----------------

Five tops were built, none of them through sign-off. Top 4 is what the
committed files give.

.. list-table::
   :header-rows: 1

   * - top
     - placed
     - tree
     - final, extracted
   * - 1: ``link_tx`` change, ``test_mode`` case lifted at placement,
       repair at a 15% slew margin, old vault
     - +1.2
     - -222.1 / -2,199
     - -129.8 / -873, hold +3.9
   * - 2: all RTL changes, new vault, vault clock pins balanced between the
       request and the notice paths at the tree step
     - -58.6 / -1,149
     - -180.4 / -10,380
     - -402.6 / -8,189, hold -32.7
   * - 3: all RTL changes, new vault, placement as in top 1
     - -58.6 / -1,149
     - -241.9 / -5,711
     - -241.5 / -9,931, hold -34.2
   * - 4: all RTL changes, new vault, committed placement
     - -81.4 / -1,788
     - -239.4 / -9,223
     - not reached: -255.3 / -136,709 on global routes after repair,
       468 violations left by the router
   * - 5: the RTL of ``0a0375f``, new vault, committed placement
     - -101.1 / -351
     - -326.0 / -6,260
     - not reached: -257.5 / -79,343 on global routes after repair,
       565 violations left by the router

On top 3 the link gates' enables read -27.2, -7.4, +0.4 and +6.3 ps
against -91.2 ps in run 19's sign-off report, and no transmit counter is
among the misses; the worst path from a ``tx_ready`` pin is -46.4 ps. The
worst misses are now the response bus into the landing buffers, led by one
net that detailed routing made 473 ps long on 115 fF (1.4 ns of slew at
the next buffer), and the vaults' credits to the head. Balancing the vault
clock pins (top 2) made every stage worse and was dropped. Lifting the case
analysis of ``test_mode`` at placement left its routed net at 734 ps of
slew, so R40 needs a repair on the routed layout.

Two ECO stages were tried on routed tops, one with electrical and setup
repair (top 3) and one with electrical repair alone and ``test_mode``
free (top 4). Both times repair found only 25 to 175 slew and one
capacitance violation on global-route parasitics, yet resized about
91,000 cells and buffered about 104,000 nets, and the second stopped with
global routing congestion (GRT-0232).

The committed ECO stage therefore repairs only the nets that fail. It
extracts the routed top, lists the nets over a slew or capacitance limit
with ``test_mode`` free, holds every other net, and repairs on
global-route parasitics with margins of 50% on slew and 20% on
capacitance, in two rounds, routing again the nets of every cell added,
moved or resized. Tried on top 5's routed database, run by hand:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage of ``0a0375f``
     - new ECO stage
   * - pins over a slew or capacitance limit, extracted, func SS
     - 213, up to 1,034.4 ps (``rebuffer13/A`` on ``test_mode``)
     - 11, up to 327.4 ps (clock gate enables)
   * - worst slew on ``test_mode``'s tree
     - 1,034.4 ps
     - 214.9 ps
   * - nets failing in rounds 1 and 2
     -
     - 50 and 3; 282 and 18 cells added or changed
   * - router violations after the stage
     - 0
     - 0
   * - setup, extracted
     - -253.9 ps
     - -253.4 ps

A first version that listed the failing nets on global-route parasitics
left 117 pins over, with the scan enable's tree at up to 472 ps, since
those estimates read these nets much faster than extraction.

Flat timing of top 3 with the new vault, func SS (own script):

::

    clk_core      setup -241.5  hold -31.0 (21 ends, the link outputs)
    clk_d2_vN     setup +153.5 or more   hold +30.6
    u_vault0 rd   clk_d2_v0   setup 636.4   hold 67.8
    shift SS      hold -31.5 (136 ends, the link outputs)

The TSV read registers now keep 67.8 to 70.6 ps of hold in every vault,
against -47.8 to -51.3 ps in run 19's flat timing. The clock check of the
same layout no longer fails on clock drivers without parasitics.

Outcome
-------

The vault changes, the RTL changes and the last ECO stage are committed;
the placement trials and the other ECO stages are not. Top 5 differs from run 18's top only in the vault, whose timing model
moved by less than 1 ps at the clock pin, and it is as far off as top 4,
so the RTL change is not what set top 4 back.

Run 19 remains the top's sign-off result, on the layout of commit
``866e18c``. Top 4 shows that the committed files give a worse top than
that layout: the flow's results move by 100 ps and more between runs whose
inputs differ little, and the response bus, the vaults' notices and
credits (R37) and the link gates (R38) need work before the next sign-off
run.
