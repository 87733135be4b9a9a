Top: a taller spine, SLVT repair and the first clean route
==========================================================

After run 13 the top's floorplan was changed for routing (spine and head
100 um, die 952.992 x 309.69 um), SLVT cells were given to repair at the
top, and the top was taken through its clock tree and routing four more
times, at 8 threads. The vault was rebuilt from the same RTL for each (0 router
violations, setup +64.8 ps and hold +22.3 ps after extraction at SS).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - attempt
     - change
     - result
   * - A
     - spine and head 100 um, buffers of each link mirrored, LVT repair
     - placed -79.6 ps; global route 4,514 gcell edges over the adjusted
       capacity, all with free tracks; the detailed route stopped at
       1,930 violations, 1,595 of them at the pins of the mirrored
       buffers; extracted setup -295.1 ps
   * - B
     - buffers R0, 30.096 um apart; SLVT for repair
     - placed +16.5 ps, SLVT 19.3% of the cells; the detailed route went
       618k, 408k, 261k, 407k and was stopped: about 3,000 spine cells
       stood in the channels, and the spine's 6,221 long nets were held
       to M4 to M6
   * - trial on B
     - B's clock tree with every net's layer range taken off
     - global route -307.9 ps after repair; detailed route 24,262,
       11,732, 9,100, converging
   * - C
     - rows dropped in the channels (tapcell's row minimum), no layer
       range on the spine's nets, repair priced for area at 10
     - placed +29.3 ps; routed with 0 violations; extracted setup
       -205.4 ps, hold -5.9 ps (below)
   * - D
     - C with a chain of buffers ahead of each vault's clock pin
     - after the tree -112.0 ps; routed with 0 violations; extracted
       setup -147.9 ps, TNS -4,681 ps, hold +4.1 ps (below)

In attempt C the first placement without layer ranges read -272.6 ps: a
bit of the response bus from column 3 to link 3 took 979 ps a millimetre
against 332 ps for the best buffered wire, and repair stopped because the
default price of area was too high for a die with six times its cells'
area free. With ``set_opt_config -area_per_period 10
-close_reachable 1`` the same placement reads +29.3 ps.

Attempts C and D
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS ps
     - TNS ps
     - hold ps
     - other
   * - placement
     - +29.3
     - 0
     - +34.3
     - 187,495 um2 with the vaults (64%)
   * - clock tree, repaired
     - -177.3
     - -5,429
     - +1.1
     - 6,893 hold buffers in the first round
   * - global route
     - -274.6
     - -493,369
     - -47.6
     - 1,948 gcell edges over the adjusted capacity by 2,367 tracks, all
       with free tracks
   * - after repair on global routes
     - -258.7
     - -40,517
     - -27.2
     - the setup and hold repair was taken back, since it ended at
       -320.2 ps
   * - detailed route
     -
     -
     -
     - 28,972, 12,656, 8,609, 6,416, 4,814 ... 0 violations in 268 s
   * - finish, extracted
     - -205.4
     - -8,102
     - -5.9
     - 191,446 um2 (65%), final DRC report empty
   * - D: clock tree, repaired
     - -112.0
     - -2,077
     - +1.1
     - three or four entry buffers a vault
   * - D: after repair on global routes
     - -183.5
     - -98,014
     - -22.2
     - 4,742 hold buffers; 393 ends that met before repair miss after it
   * - D: finish, extracted
     - -147.9
     - -4,681
     - +4.1
     - 0 router violations

Skew at the vault boundary
--------------------------

The worst ends after the tree are set by where the tree puts the vaults'
clock pins. It balances each pin against the vault's latest register (the
model's max_clock_tree_path, 387 to 391 ps), so the pins come at 614 to
646 ps and the top's registers at 976 to 1,002 ps (early arrivals at SS).
A vault captures its requests on the ungated branch, about 50 ps in, and
launches its responses from the gated tree (clock to output 440 to 500 ps
in the model). So the requests from the relay in column 2 see the capture
clock 411 to 491 ps early::

    relay_vault -> u_vault2/req_data   -177.3   skew -457.4  buffers 359.2  wire 224.1
    bus_lane    -> u_vault1/req_valid  -100.4   skew -427.9  buffers 306.2  wire 130.1

and the responses gain as much. A chain of buffers ahead of each vault's
clock pin was tried first with nine or ten BUFx4 cells, which bring each
pin to 100 ps before the top's registers that feed it. The request ends
then pass, but the notices from vaults 3 and 7 to the head (765 to 862 um
after the vault's 500 ps clock to output) miss by up to 278 ps::

    u_vault3/rsp_data -> u_spine.notify_long   -277.9  skew -9.1  buffers 476.7  wire 224.2

The requests want the vault's pin late and the notices want it early.
Attempt D puts each pin 275 ps before those registers (three or four
BUFx4 cells), where the requests and the notices miss by about 70 and
80 ps after the tree, and the worst ends become the link inputs.
Two other experiments changed nothing or made it worse: the tree builder's
own useful skew and its wait for late inputs built the same tree, and
ignoring the blocks' insertion delay spread the registers over 847 ps.

The other ends of C are the link inputs at their mean-arrival budgets:
``linkN_tx_ready`` into the link gates' enables (the gate's clock 340 ps
ahead of the mean) and into the transmit counters (about 135 ps ahead).

What was not done
-----------------

The notices from the east columns have no relay register like the
requests, and the link inputs reach the link gates' enables directly;
these are the RTL changes that the figures call for (design review R37
and R38), not made in these runs. No ECO stage was run. Attempt D was run
first in a scratch folder and then again from the committed scripts in
the layout folder, with the same figures.
