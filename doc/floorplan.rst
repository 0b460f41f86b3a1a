gypsum-pnt floorplan, clocking and power
========================================

The block is a rectangle of 4:1 aspect with the ten buffer macros in a
single row along it, grouped in back-to-back pairs and flush with the north
core edge. The statistics macro stands at the west end beside the test and
configuration spine, and the soft-symbol pair at the east end, flush with
the south edge beside the soft-symbol pins. The pass engine and ingress fill
the gap between the grid and channel-estimate memories, under the ``rx``
pins on the north edge and over the ``eq`` pins on the south edge. Every
stage that places or joins anything finds its objects by query, so the
scripts in ``flow/`` follow the netlist without edits.

Outline
-------

The core is sized from the synthesized netlist. Its area is the sum below
divided by the target utilization of 52%, and utilization counts cells,
taps and macros over the core.

=================================  ==================================================
term                               rule
=================================  ==================================================
synthesized cells                  area of every standard cell in ``1_synth.v``
scan growth                        area of each flop's scan twin less its own
tree, repair and hold buffers      15% of the two lines above
taps                               one tap every 25 um of a row, and 12 end caps a row
                                   for the row pieces that the macros leave (0.029 um2
                                   each)
macros                             8 x 1,404.5 + 2 x 702.2 + 1,556.1 = 14,196.4 um2
=================================  ==================================================

The 15% follows what was seen on ASAP7 blocks of this size, where cell area
grew 8 to 24% from the scan netlist to routing. The core height is then
rounded to a multiple of 2.16 um, which is 8 rows, 45 M4 tracks and 40
sites, so that a macro flush with the north edge keeps its M4 pins on
track. Of the two neighbouring multiples the one closer to 52% is taken,
and the width is four times the height. The die adds a margin of 2.16 um on
every side for the pins.

For the netlist synthesized at the time of writing (run 9, each
arithmetic operator mapped alone) the terms come out as follows.

=================================  ============
term                               value
=================================  ============
synthesized cells                  17,096 um2
scan growth (13,208 flops)         963 um2
tree, repair and hold buffers      2,709 um2
taps                               463 um2
macros                             14,196 um2
planned area                       35,428 um2
core                               518.40 x 129.60 um
die                                522.72 x 133.92 um
planned utilization                52.7%
=================================  ============

The outline is fixed at RTL freeze from these figures. A height below the
84 um macros plus 10 um stops the macro stage.

Macro row
---------

The macros stand upright, with their pins on M4 along one long side. In a
pair the west macro is placed R0 with its pins facing west and the east
macro MY with its pins facing east, so the two backs touch. Each half of the
grid ping-pong and each slot buffer of the channel estimate is one pair,
because its even and odd beats are read together.

=============  ===========  ===============  ===========  ==================================
group          macros       orientation      edge         faces
=============  ===========  ===============  ===========  ==================================
statistics     10           MY               north        sequencer and solver
grid half 0    0, 1         R0, MY           north        solver, grid half 1
grid half 1    2, 3         R0, MY           north        grid half 0, pass engine
slot buffer 0  4, 5         R0, MY           north        pass engine, slot buffer 1
slot buffer 1  6, 7         R0, MY           north        slot buffer 0, soft-symbol pair
soft symbols   8, 9         R0, MY           south        ingress, east core edge
=============  ===========  ===============  ===========  ==================================

Macro numbers are the specification's (*gypsum-pnt specification*, section
Memories). The macro stage takes them from the instance names of
``rtl/buffer_memories.sv`` and ``rtl/stats_memory.sv``.

Every pin face has a channel of 12 um, so a gap between two pairs is 24 um
wide. The rest of the core width is logic, shared in proportion to the
synthesized area of the units that sit there: 78% between the grid and
channel-estimate memories for the pass engine and ingress, 16% west of the
grid memory for the sequencer and solver, and 6% west of the statistics
macro for the spine. The units measured 82%, 15% and 3% of the logic
outside the wrappers, and the spine is given twice its share for the west
pins.

Each macro has a halo of 3 um at its pin face and 2 um on its other sides.
The taps cut the rows by the same amounts, so no cell is placed in a halo.
After global placement every cell that a macro pin reaches through buffers
alone, the first register included, is moved into the channel 7.5 um in
front of the pin face, within the macro's span, and detailed placement
spreads it there. Every macro input and output is so registered within its
channel. The placer alone had pulled some of these registers to the far
side of their pair, and regions that held them in place made global
placement diverge (GPL-0307).

Pins
----

North and south pins are on M5 and west pins on M4, each on a track, spread
evenly over the span given.

=======  ================================================  ==============================================
edge     ports                                             span
=======  ================================================  ==============================================
north    ``clk``                                           middle of the edge
north    ``rx_*``                                          east end of the grid memory to the west end
                                                           of the channel-estimate memory, 2 um clear
                                                           of ``clk``
south    ``eq_*``                                          the same span as ``rx_*``
south    ``soft_*``                                        east end of the channel-estimate memory to the
                                                           east core edge
west     ``rst_n``, ``rst_axil_n``, ``test_mode``,         the whole edge, in this order from north to
         ``scan_en``, ``scan_*``, ``clk_axil``,            south
         ``axil_*``, ``tck``, ``trst_n``, ``tms``,
         ``tdi``, ``tdo``
=======  ================================================  ==============================================

Clocks and constraints
----------------------

Each mode has its own file in ``constraints/``, which sets the mode's case
analysis and sources ``constraints/gypsum_pnt.sdc``. Times are in ps and
loads in fF.

=========  =================  ===================  ==========  ===================================
mode       clk                clk_axil             tck         case analysis
=========  =================  ===================  ==========  ===================================
func       1,000              2,000                20,000      ``test_mode`` 0, ``scan_en`` 0
shift      10,000             held low             held low    ``test_mode`` 1, ``scan_en`` 1
capture    1,000              held low             held low    ``test_mode`` 1, ``scan_en`` 0
mbist      1,000              2,000                20,000      as func, and every collar lane's
                                                               ``bist_mode`` 1
=========  =================  ===================  ==========  ===================================

``clk_axil`` is made by the chip's divider, so nothing inside the block
joins its pin to ``clk``. It is created at its own port with rising edges
at 0, 2,000, 4,000 ps, on every other ``clk`` edge. Clocks created this way
are related, so the crossings are timed as one core period. A generated
clock was not chosen, because its source latency would need a path from
``clk`` to the pin. Every clock has 30 ps of setup and 8 ps of hold
uncertainty. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
10 fF.

Port budgets count from the mean clock arrival at the registers through
``at_mean_arrival``. A port is budgeted only in the modes in which it
carries traffic at speed.

=================  ===================  ==========  =======  ======================
ports              modes                clock       budget   share of the period
=================  ===================  ==========  =======  ======================
``rx_*``           func, capture,       clk         400      40%
                   mbist
``soft_*``,        func, capture,       clk         450      45%
``eq_*``           mbist
``axil_*``         func, mbist          clk_axil    1,000    50%
``tms``, ``tdi``,  func, mbist          tck         8,000    40%
``tdo``
``scan_*``         shift                clk         4,000    40%
=================  ===================  ==========  =======  ======================

The exceptions are the following, each with its reason above it in the
file.

==========================================  ==========================  =======================================
exception                                   modes                       reason
==========================================  ==========================  =======================================
``set_max_delay`` of one shift period       every mode, on the ports    the tester moves these inputs and
(10,000), no hold check                     not budgeted there          strobes these outputs at the shift rate
``set_max_delay -ignore_clock_latency`` of  every mode                  asynchronous reset pins
one core period, no hold check, from
``rst_n``, ``rst_axil_n``
the same with 40% of the ``tck`` period     every mode                  asynchronous JTAG reset pin, which
(8,000), from ``trst_n``                                                clears the TAP registers directly
the same bound between ``tck`` and ``clk``  func, mbist                 two-flop synchronizers, or data held
in both directions                                                      behind a synchronized qualifier
``set_disable_timing`` of the ``A1`` arc    func, mbist                 with ``test_mode`` low the ``clk``
of both clock muxes                                                     input no longer reaches the output
``clk_axil`` and ``tck`` held at 0          shift, capture              the muxes pass ``clk``
==========================================  ==========================  =======================================

The reset pins' input delay of 0 is taken at their clock's edge, not at
the mean register arrival as the port budgets are. The bounds ignore clock
latency, and on run 9 an arrival at the mean register added the tree's
950 ps to them, which failed the capture-mode bound by 134 ps.

Cells and nets are derated by 5% early and late. The fakeram views are
typical only, so the macros take 10%.

OpenSTA passes no clock edge through an ICG whose ``ENA`` or ``SE`` pin is
held at 1, and it leaves the registers behind the gate unclocked without a
warning. That is every gate in shift mode and the collars' compare gates in
mbist mode. The flow therefore sets those pins to don't-care after reading
the constraints, so that the gates pass the clock as they do in silicon.
The sign-off command times these registers on its own, and the constraint
files carry no such setting.

Power grid
----------

========  ==========  ===========  ============  ===========  =====================================
layer     direction   width (um)   pitch (um)    offset (um)  role
========  ==========  ===========  ============  ===========  =====================================
M1, M2    rows        0.018        0.54          0            rails on the cell rows
M5        vertical    0.12         5.4           0.3          also joins the macros' M4 supply bars
M6        horizontal  0.288        5.4           0.513
M7        vertical    0.544        12            3
M8        horizontal  1.6          8             3
M9        vertical    1.6          8             3            the block's supply pins
========  ==========  ===========  ============  ===========  =====================================

The pitch is per net, and the VSS strap of each layer lies half a pitch
from its VDD strap. VDD and VSS bumps stand on a 48 um pitch over the block
and are its only feed points. The M8 and M9 pitch of 8 um is a sixth of
the bump pitch, so a 16 um bump pad covers two M9 straps of its net
wherever the bump grid falls. At 12 um the VDD pads covered one strap and
the VSS pads two, and sign-off read a VDD drop of 2.62% on run 9. The V6 arrays are drawn with a cut
pitch of 0.078 um and the V8 arrays with 0.114 um, because the default
arrays break the deck's cut spacing. Signals route on M1 to M7 and the
clock tree on M4 to M7, so M8 and M9 carry only the supplies.

The static drop limit is 2.4% of the supply at the workload's power, with
2 mW for each 256x128 macro and 1 mW for each smaller one.

Scan
----

The scan stage rebuilds every ``DFFHQN`` as the ``SDFH`` of the same drive
and threshold voltage, and every ``DFFLQN`` as the matching ``SDFL``, under
the flop's own name. ``SE`` joins
``scan_en``. Until the chains are stitched in placement order, each ``SI``
reads the flop's own ``D``, which leaves the logic unchanged. Flops with an
asynchronous clear have no scan twin and stay off the chains. They are the
reset synchronizer stages and the TAP's state and instruction registers.

The chains are stitched after detailed placement. The scan flops are cut
by height into 32 bands of equal count, and chain i runs east along band
2i and back west along band 2i+1, so both of its ends lie at the west edge
beside its pins. Along a band the flops are taken in 10 um steps and,
within a step, grouped by clock tree, which keeps placement order to within
one step and needs fewer lockups. A lockup latch is placed wherever a chain
passes from one tree to another. It is the low-transparent ``DLLx1`` on the
launching flop's clock, or ``DHLx1`` after a falling-edge flop, so the bit
is held for half a shift cycle beyond the launching edge. The only
falling-edge flop (``tap.tdo``) goes first in its chain, because a
rising-edge flop ahead of it would pass its bit on within the same cycle.
The step from it to the rising-edge flop after it takes no latch, since
the bit already leaves half a cycle before the next capture edge, and a
``DHLx1`` there opened on that capture edge and missed hold by 127.8 ps
at SS on run 9. ``scan_out`` is timed on ``clk`` in every mode, so each
chain ends on a rising-edge ``clk`` or ``clk_axil`` flop that is no
synchronizer's first stage. The nearest such flop is moved to the end. Each ``scan_in`` pin gets a
buffer beside it, and the output buffer that port buffering left on each
tied-off ``scan_out`` reads the chain's last flop instead.

The stage writes the chain definition, ``scan_chains.txt``, beside the
database. It lists each chain's pins and flop count, then every element
from ``scan_in`` to ``scan_out`` with its clock tree. Every scan flop
inverts, since the kit's scan flop has only ``QN``, and the lockup latches
and buffers do not.

Clock trees
-----------

The core clock is distributed by an H-tree of ``BUFx16f`` buffers that is
built by the flow before the tree builder runs. The ``clk`` pin feeds a
buffer at the centre of the core, 62 um below it. From there each node
halves the longer side of its box and drives the centres of the two halves,
so the boxes go from 518.4 x 129.6 um to 259.2 x 129.6, 129.6 x 129.6,
64.8 x 129.6, 64.8 x 64.8 and 32.4 x 64.8 um. The 32 boxes of the last
level are the taps. The branches of the first level are 129.6 um long and
get a repeater halfway, and those below are 64.8, 32.4, 32.4 and 16.2 um
long, so every tap lies seven buffers and the same length of wire from the
pin. A box that holds no clock pin gets no tap, and a node with no tap
below it gets no buffer. A node whose box centre falls on a macro or its
halo, where no row lies, is moved to the nearest point off it across the
macro's edge, or back along its branch where that is at most 5 um
further, so that the branch keeps its line. The tree stage lists every
node's distance from its box centre after legalization in
``reports/8_cts_nodes.txt``. On run 19, 24 of the 86 nodes were moved off
a macro, by up to 21.0 um, and no node ended more than 21.2 um from its
box centre. The leaf balance below absorbs the wire that this adds.

Every clock pin on the ``clk`` net moves to the tap of its box, and the
tree builder then grows a local tree below each tap alone. Register
clusters hold 16 sinks within 30 um and clock gate clusters 8 within 40 um.
The local trees use LVT buffers (``BUFx4`` to ``BUFx12f``, with a
``BUFx16f`` root), so the clock adds nothing to the SLVT share. Wire delay
is estimated on M5, which the trees use, in place of the platform's
default clock estimate. The depth was chosen from the tap load. After the
gate split below, about 2,200 clock pins hang from the taps (roughly 1,400
free registers and 800 gate copies), which is about 70 a tap and two
levels of local tree. A sixth level of the H-tree would add a buffer to
every path and take one level off only the densest taps.

Each clock gate drives its registers directly as a leaf of the tree. Every
gate with more than 16 loads is copied before the tree is built, one copy
for each group of up to 16 loads taken in strips, and the copy is placed
amid its group. The copies share the gate's clock, enable and test enable,
so the logic is unchanged. The count of strips follows the shape of the
loads' box, so that each group stays about square, and a group wider than
30 um from end to end is halved along its longer side until it fits. On
run 13 every register clock pin over the slew limit hung on a gate that
drove its group directly across 45 to 108 um. The gate itself keeps
the first group and moves amid it as well. Left where synthesis put it, its
wire took repair buffers and put its registers 40 ps after every other leaf
(run 13). Every register gate is an
``ICGx4``, which drives 16 registers within 40 um without a buffer. A gate
whose loads lie further apart gets a local tree like a tap. Each macro's
gate drives the macro's 25 fF clock pin alone and is an ``ICGx8DC``,
because the ``ICGx4`` gave 103.7 to 108.6 ps of slew there at SS (run 18),
over the specification's 100 ps limit. The pass
engine's units are gated in one level, each unit's gate taking the
engine's enable, so no gate drives another. With two levels, as in run 10's
netlist, half of the registers sat up to 300 ps below the rest. The tree
builder clones a gate whose loads it splits and leaves the clone's inputs
open, so each open input of a clone is joined to the original's net.

A gated register sits one gate below its tap's local tree, and a free one
does not. The leaves are therefore lifted to the latest one by ``BUFx4``
buffers, and the delay goes as high in the tree as it can. Ahead of a clock
gate's clock pin goes the least delay that any leaf below the gate needs,
so the gate's clock pin stays just above its registers and keeps the
margin of its gating check. A free leaf takes its delay between its net
and its registers, and the last buffer of such a chain is a ``BUFx12f``
amid the registers. A chained ``BUFx4`` adds about 30 ps at the slow
corner, and the balance runs in three rounds, each on the latencies that
the one before left, aiming at the latest leaf as it then stands but at
most 40 ps above the first target.

The ``clk_axil`` and ``tck`` registers are clocked through the test muxes.
Each mux is moved to the centre of its registers' box and drives an H-tree
of its own over that box, with taps of at most 4,000 um2, and its own
clock comes from its pin over a line of repeaters, one every 80 um at most.
The ``tck`` registers reach from the TAP at the west end to the memory
collars 430 um away, so their tree is deeper than the core's. Fed from a
mux at the west end, it stood 232 ps below the core's leaves (run 13), and
from the centre of its box, 100 ps. The delay after a mux can only add, so
in test mode each mux takes ``clk`` from the core tree node within 80 um
whose arrival puts the mux's registers at the core's mean or just before
it, and the delay after the mux trims the rest. On run 13's placement the
``tck`` mux then took ``clk`` from a first-level repeater at 151.6 ps, and
the ``tck`` and ``clk_axil`` means came to 559.8 and 543.2 ps against
552.0 ps for ``clk``.

``clk_axil`` and ``clk`` have coincident edges at the pins, and in test mode
``clk`` drives every tree through the muxes. The tree after a mux serves
both modes, so the earlier of the mux's two clock inputs first gets
``BUFx4`` buffers in front of it until both clocks reach the mux together.
Each of the two smaller trees then gets a chain of ``BUFx4`` buffers after
its mux until its mean register latency matches ``clk``'s in functional
mode, which then holds in test mode as well. The chain is built in two steps, since
the first buffer also unloads the mux and adds less delay than the later
ones. The crossings between ``clk`` and ``clk_axil`` then need no more hold
repair than paths within one tree, and in capture mode the ``tck``
registers are clocked with the rest.

After the tree each clock gate enable that reaches 32 or more gate copies
is split by location. The copies within each 40 um band along the core get
a ``BUFx12f`` of their own at their centre, and the enable net then drives
those buffers. Without them the electrical repair buffered the pass
engine's datapath enable, 333 copies over 420 um on run 14, as one chain of
14 repeaters, 500 ps to the farthest gate, and its gating check missed by
37.4 ps after repair and 60.3 ps at global routing. With them the setup
repair on the same tree database ended with no failing endpoint.

After the tree the constraints are read again, so that the port budgets
count from the tree's mean arrival, and setup and then hold are repaired at
the slow and fast corners together. The repair reads ``constraints/flow.sdc``,
the functional constraints with ``scan_en`` left free, so that the path
from each flop to the next scan input is repaired for hold too. Hold is
repaired with 10 ps of margin beyond the 8 ps uncertainty. The crossings
between ``clk`` and ``clk_axil`` are repaired with 33 ps of uncertainty in
place of 8 ps, because the two trees share nothing but the pin and the
placement estimate misjudges them differently: on run 13 the extracted
``clk`` leaves came 27 ps earlier than the estimate and the ``clk_axil``
leaves 12 ps earlier, and the statistics read data into ``axil_regs``
missed hold by 16.8 ps at SS after a repair to 10 ps. Every buffer and
inverter on a clock path is held (``dont_touch``) through these repairs,
since a threshold swap on a chained tree buffer moves its registers'
latency. The clock gates and muxes stay free, because their enable and
select pins sit on data nets that the electrical repair must buffer.

The electrical repair after the tree runs with ``test_mode`` free and a
fanout limit of 64. Repair leaves alone every net that case analysis
holds constant, and the flow holds ``test_mode`` low, so on run 17 the
inverted select of both test muxes stayed on one ``INVx1`` across 225 um
and reached 0.61 ns at SS. With ``test_mode`` free the same repair on that
placement buffered it. The fanout limit answers the other slew miss of
run 17, the far loads of a ``BUFx10`` net of 106 loads at 0.329 ns, where
the placement estimate gave 0.107 ns. On that run's extraction the worst
load of the nets above 64 loads read up to 3.1 times its estimated slew,
because the estimate misses the resistance of their dense local wiring.

Hold is then repaired once more in test mode, from ``flow/test_hold.sdc``:
``test_mode`` high, so that ``clk`` reaches every tree through the test
muxes, and ``scan_en`` free, so that shift and capture paths are both held.
It reads the shift budgets, since only they time the scan inputs for hold
(no stage repaired them up to run 13, which missed by 27 ps at
``scan_in[2]``), and it sees the scan inputs arrive 20 ps early, because
the routed tree reached their flops up to 13 ps away from the placement
estimate.
The functional repair leaves the paths between the ``clk`` and ``tck``
trees alone, since they are crossings there, and they missed hold by up to
114.5 ps in shift and capture at sign-off on run 10. The repair keeps the
functional margin of 10 ps and at most 5% of added buffers. On run 12 it
found 163 endpoints and met the margin with 646 buffers, and on run 13,
whose ``tck`` tree stood 232 ps below the core's leaves, 461 endpoints, of
which it left a worst of -11.3 ps with 186 buffers. The clock pins of the
registers behind the two muxes get 18 ps of hold uncertainty in this
repair, since the paths into them from ``clk`` registers lost up to
13.2 ps between the estimate and sign-off on run 17 (a collar's fail
address into the TAP data register, -3.2 ps at FF). Functional setup is
checked again after it by the global-route stage.

Routing
-------

Global routing keeps half of M2, 40% of M3 and 20% of M4 to M7 free for
the detailed router, repairs slew, capacitance and hold once more on the
routed estimate, with ``test_mode`` free and the fanout limit as after the
tree, and writes the guides. Hold keeps 10 ps of margin there,
and the ``clk`` to ``clk_axil`` crossings their 33 ps of uncertainty.
Paths that this estimate passed with 0.4 ps missed by up to 24 ps at
sign-off on run 9, but a margin of 25 ps put 13,820 endpoints under repair
in place of 1,419, and that repair had not ended after an hour. Setup is repaired only after the
tree, since a full setup repair takes about an hour at this size. Detailed routing runs on twelve threads, which fixes its
result for that count. The kit's LEF carries no antenna rules, so the
antenna check runs but can find nothing.

The finish stage closes the last setup misses on the routed database. It
extracts the wires, times func at SS and FF, and moves every cell of each
path with less than 5 ps of setup slack at SS to SLVT, round after round.
The three flavors of a cell share footprint and pins, so the routing
stays as it is. Buffers and inverters of the clock trees, clock gates and
the test muxes keep their flavor, since a swap there moves the clock. On
run 13's routed database this timing read sign-off's figures exactly
(setup -53.2 ps at SS, hold -16.8 ps at SS and -4.8 ps at FF), and 722
cells to SLVT took setup to +1.6 ps with hold unchanged. The stage writes
what it did to ``12_vt_swap.txt``.

Hold misses left on the routed database are closed the same way, by
moving each cell of a path under 2 ps of hold slack at SS or FF to the
next slower flavor (SLVT to LVT, LVT to RVT) where the cell keeps 25 ps of
setup at SS. The launching flop of such a path is slowed as well where its
own data and scan inputs keep 25 ps of setup and 3 ps of hold, since on
run 17 every hold miss at FF was a flop output straight into the next
flop's scan input, with the capture clock up to 55 ps later. A flop moved
from LVT to RVT gained 8 to 14 ps there. This runs first under the capture
constraints (``flow/test_vt.tcl``, ``12_test_vt.txt``), because the paths
into the ``tck`` registers are timed only in the test modes, and then under
func after the setup swap. On run 17's routed database the two passes
slowed 148 cells and took hold at FF from -4.1 to +2.1 ps in every mode
with setup at SS unchanged (+5.6 ps). Fillers then close the rows, and
the stream is written by KLayout from the DEF with the kit's cell layouts.
The kit has no layout for the fakeram macros, which stay empty cells in
the stream.

A hold ECO on the routed database is written (``flow/eco_hold.tcl``) but is
not a stage of the flow, because its detailed route has never finished.
The script runs in two sessions. With ``ECO_EXTRACT=1`` it extracts the
routed wires and times every mode at SS and FF. It then loads one mode at a
time on that SPEF, puts an ``HB2xp67`` delay cell in front of each failing
pin with ``insert_buffer -load_pins`` where the pin keeps 50 ps of setup,
legalizes the new cells alone, destroys the wires of every changed net,
reads the guides and routes incrementally. On run 13's routed database it
took hold from -16.8 to +5.1 ps at SS and from -9.7 to +5.0 ps at FF in
every mode with 68 cells, in its own timing, and setup did not move.
``repair_timing -hold`` is not used, since the nets that it touched lost
their extracted load (9.8 to 1.4 fF) and it undid its work after two
buffers. The detailed route, however, rerouted the whole die at 28.5 GB on
four threads, and each of three attempts stopped after about five minutes
with DRT-1231 on the scan enable pin of one flop that the ECO had not
touched. Destroying that net's wires and routing again in the same session
ran out of memory. A retry would have to write the database and route it
in a new session.

Flow
----

``make flow-place`` runs the flow to global placement and the floorplan
check, as CI does, ``make flow-detail-place`` continues to detailed
placement with a timing report for each mode and a layout picture, and
``make flow-final`` runs on to the stream. A stage
is rerun only when the hash of its inputs changes, and every tool runs on
four threads except the router, which runs on twelve.

==============  ==========================  ========================  ===============================================
stage           script                      database                  stops on
==============  ==========================  ========================  ===============================================
synthesis       ``flow/config.mk``          ``1_synth.v``             a synthesis error
floorplan       ``flow/floorplan.tcl``      ``2_floorplan.odb``
macros          ``flow/macros.tcl``         ``3_1_macros.odb``        a macro without a role, an illegal placement
pins            ``flow/pins.tcl``           ``3_2_pins.odb``          a port without a place
power           ``flow/pdn.tcl``            ``3_3_pdn.odb``           an unconnected supply pin or grid
scan            ``flow/scan_swap.tcl``      ``4_scan.odb``            an unconnected supply pin
global place    ``flow/global_place.tcl``   ``5_gpl.odb``             a warning while reading the constraints, a
                                                                      check_setup finding, an illegal macro
detailed place  ``flow/detail_place.tcl``   ``6_dpl.odb``             the same, and an illegal placement
reports         ``flow/report.tcl``                                   the same, in each mode
scan chains     ``flow/scan_stitch.tcl``    ``7_scan.odb``            an illegal placement, an unconnected supply pin
clock tree      ``flow/clock_tree.tcl``     ``8_cts.odb``             a delay buffer that adds no latency, an illegal
                                                                      placement
repair          ``flow/post_cts.tcl``       ``9_repair.odb``          a check_setup finding, an illegal placement
test hold       ``flow/test_hold.tcl``      ``9_test_hold.odb``       an illegal placement, an unconnected supply pin
global route    ``flow/global_route.tcl``   ``10_grt.odb``            a routing or placement error
detailed route  ``flow/detail_route.tcl``   ``11_drt.odb``            a routing error
capture hold    ``flow/test_vt.tcl``        ``12_test_vt.odb``        a warning while reading the constraints
finish          ``flow/finish.tcl``         ``final.odb``, ``.v``     an illegal placement, a chain element missing
stream          ``flow/flow.mk``            ``final.gds``             a KLayout error
views           ``flow/views.tcl``          ``views/``                an extraction or model error, a warning while
                                                                      reading a mode's constraints
views check     ``scripts/check_views.py``                            an abstract pin that differs from the routed
                                                                      DEF, a model port slack more than 10 ps from
                                                                      the flat netlist's
==============  ==========================  ========================  ===============================================

Synthesis runs OpenROAD-flow-scripts at the slow corner with LVT first,
then RVT and SLVT, without the platform's adder map and without the inner
ABC pass of ``synth``. ABC maps a flat design against its own longest path,
so every adder off that path was mapped for area, and each correlation
accumulator's loop became a ripple of majority gates (795 ps with ideal
wires). Each adder and multiplier is therefore kept as an operator of its
own and mapped alone, with a Han-Carlson adder by default, which brought
that loop to 620 ps for 3.8% more cell area. The synthesized netlist keeps
these operators as small modules, and the flow links it flat. At detailed
placement with ideal clocks both netlists closed (run 9), but the flat
mapping needed 1,078 resized cells to do so and the mapping by operator 116. ``DONT_USE_CELLS`` adds ``DFFHQx4`` and ``DFFLQx4``
on make's command line, since they have no scan twin. Placement is
timing-driven at a target density of 0.6, and the electrical and setup
repairs that follow use the func constraints at the slow corner.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed database to the targets
below and fails on any miss.

* The core aspect is 4:1 within 1%.
* The planned utilization is 52% within 1.5 points, and the placed
  utilization within 3 points.
* Every macro is upright and flush with the north or south core edge, with
  at least 10 um of core and no macro in front of its pin face.
* Every macro has a halo of at least 3 um at its pin face and 2 um
  elsewhere, and no row reaches into it.
* The cells on each macro's signal nets lie on its pin side on average.
* Every port lies on the edge of its interface, and ``clk`` within 5 um of
  the middle of the north edge.
* The signal layers end at M7, no signal shape lies above M7, and VDD and
  VSS both have straps on M8 and M9.
* Every flop without an asynchronous clear is a scan flop, and every scan
  enable reaches ``scan_en`` through buffers alone.

Chain lengths are not checked until the chains are stitched.
