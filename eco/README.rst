====================
Functional ECO stage
====================

A functional change to a released partition is made as an ECO, so that the
released databases stay as they are. Two stages take the same patches: the
functional stage below, which places new cells, and the metal-only stage
of section 5, which builds the change from the spare cells of release 2.0.
The change of release 2.1 was such a patch. Release 3.0 carries it in
``rtl/``, so the folder holds no patch. A change is written as one or more
patches in this folder, against ``rtl/``, ``tb/``, ``model/`` and
``tests/`` (``patch -p1`` from the repository root). ``make eco`` applies
them to a copy of the sources, synthesizes the patched partition with the
partition's own synthesis script, compares that netlist with the base's
synthesis, and copies the register cones that changed into the base's
routed database. Every other cell keeps its place and every untouched net
keeps its wires. The folder holds no patch while no change is pending, and
``make eco`` then stops at once with a message and builds nothing.

1 Running the stage
-------------------

The stage starts from a routed base of both levels, normally release 2.0
as built by ``make port`` and ``make top``. The make variables below
select the base, the change and the build folder. Relative paths are
taken from the repository root.

================  ==========================  =============================================
Variable          Default                     Meaning
================  ==========================  =============================================
``ECO_PATCHES``   ``eco/*.patch``, by name    patches, applied in the order given
``ECO_SOURCES``   repository root             folder whose ``rtl``, ``tb``, ``model`` and
                                              ``tests`` are copied and patched
``ECO_BASE``      ``build/bhs_port``          routed partition build of the base
``ECO_TOP_BASE``  ``build/bhs_top``           routed top build of the base
``ECO_OUT``       ``build``                   folder of ``eco/src``, ``bhs_port_eco`` and
                                              ``bhs_top_eco``
``LAYOUT_CORES``  8                           threads of the layout steps
================  ==========================  =============================================

A typical run on the 2.0 base, after ``make port top``, is::

   make eco

and a change that is still under review can be run from elsewhere::

   make eco ECO_PATCHES=../review/fir_gain.patch ECO_OUT=build/trial

The layouts repeat exactly only at a fixed thread count, so a result that
is compared with an earlier one must be built at the same
``LAYOUT_CORES``.

2 Steps and results
-------------------

The stage runs the steps below in order. Each step is made again only when
its inputs changed, and the patched copy of the sources is written file by
file, so that an unchanged file keeps its time stamp. Paths are relative to
``ECO_OUT``.

====================================  ================================================================
Step                                  Result
====================================  ================================================================
Patched sources                       ``eco/src``
Synthesis of the patched RTL          ``bhs_port_eco/synth_taps5/bhs_port.v``
Changed cones                         ``bhs_port_eco/cone/cone.txt`` and ``cone.tcl``
ECO on the routed partition           ``5_route.odb`` and the record ``5_eco_functional.txt``
Fill, netlist, parasitics and GDS     ``6_final.*`` of ``bhs_port_eco``
Partition views, one corner a run     ``bhs_port_eco/views``
Top streamed with the new partition   ``bhs_top_eco``, whose database is the base's
Equivalence proof                     the routed ECO partition against the patched RTL
====================================  ================================================================

The record of the ECO step gives the worst setup and hold slack before and
after on extracted parasitics, the clock, reset and scan connections of
each added register, and the cells added, removed, resized and moved with
the number of nets routed again.

3 How the changed cones are found
---------------------------------

Every register, clock gate and SRAM of the new synthesis is paired by
instance name with the base's synthesis, and each of its input pins is
compared. A resynthesis maps much unchanged logic anew (658 cones in the
release 1.1 change), so equal structure is not required. The rules, in
order, are as follows.

#. A cone of the same cells and connections, back to registers, macros and
   ports, is unchanged.
#. A cone whose values differ from the base's on 4,096 random patterns of
   its leaves has changed in function.
#. A cone of new structure on the same RTL vector as a cone that changed in
   function is also taken from the new synthesis, because the bits of a
   vector share their carry and saturation logic.
#. Every other cone of new structure must be proven equal to the base's by
   a combinational equivalence check (``cec`` of ABC, run on the cones cut
   at the registers). A counterexample makes it a changed cone, which may
   draw in its vector, and the rest is proven again.

Registers that only the new synthesis has are added with their cones, as
the scan twin of their cell. Each takes its clock and reset nets from the
nearest base register whose clock and reset pins have the same sources in
the new synthesis, so that a register behind a clock gate hangs on a leaf
of that gate. A net already at the fanout limit of 8 is passed over. Each
added register then joins the chain of its nearest scan register among the
same group, in front of it.

4 What is left to the engineer
------------------------------

The cone step stops, with every reason listed, where the change is one that
the stage does not carry:

* a register of the base with a new clock or reset source, or a new cell,
* an input pin connected in one synthesis only,
* a partition output whose cone changed, or a change of the ports,
* a cone that is neither proven equal nor shown to differ,
* no change at all between the two syntheses.

An added register without a scan twin (a latch, a clock gate or a macro)
stops the ECO step. Registers that the new synthesis no longer has are kept
in place and in their chains, and the record lists them.

The new cones keep the sizes that synthesis chose and no timing repair is
run on them, so the record's slack after the ECO must be checked, and
flat timing run again. The new cells are placed in free sites, not mapped
onto the spare cells of release 2.0, so the stage changes the base layers
and is not a metal-only ECO. The top is only streamed again, and the
partition's new abstract must equal the base's. A change of the partition's
pins needs a top stage of its own. A sign-off configuration with a
``[frozen]`` table started from the base and the ECO's own targets, and the
tests of the change, come with each release.

The stage was checked by building release 1.1 again from release 1.0
(``runs/eco-stage-regression.rst``).

5 Metal-only stage
------------------

``make metal-eco`` (``tools/metal_eco.mk``) applies the patches to a copy of
the sources, synthesizes both levels of the patched RTL and maps the change
onto the spare cells of the routed 2.0 base, partition first. Its steps are
listed below, with their results under ``build/bhs_port_metal_eco`` and
``build/bhs_top_metal_eco``.

====================================  ================================================================
Step                                  Result
====================================  ================================================================
Synthesis of the patched RTL          ``synth_taps5/bhs_port.v``, ``synth/bhs_top.v``
Cut and mapping onto the spares       ``map/map.txt``, ``edits.txt``, ``mapped.v``, ``spares_used.txt``
Proof of the mapped netlist           ``proof``, the mapped netlist against the patched synthesis
Route of the touched nets             variant ``metal_eco``: ``6_1_fill.odb`` to ``6_final.*``, and the
                                      record ``6_metal_route.txt`` beside its logs
Partition views, one corner a run     ``bhs_port_metal_eco/views``, whose LEF must equal the base's
Proof of the routed netlist           ``proof_routed``
Used lists                            ``flow/*/spares_used.txt`` must equal the stage's choice
====================================  ================================================================

The mapper (``flow/eco/metal_map.py``) pairs registers of the patched
synthesis with the base's by name. A register that the base lacks is added
and a register pin whose function differs is changed. For each, it looks
for at most seven nets of the base of which the new function is a
function, by a greedy search on 32,768 random patterns, and proves the
result equal by ABC's ``cec``. A failed proof adds patterns around its
counterexample and the search is made again. A changed register may take
the change at its D pin or at a gate input of its own cone, whichever
support arrives earlier by logic levels, so that a late read multiplexer
does not go out to a far cluster and back. The new logic is minimized with
the unseen patterns as don't-cares and mapped by ABC onto the spare kinds,
one cluster for a whole pin where one serves. Spares are the nearest free
cells within the spare reach of every pin they join, spare registers on the
clock and reset of the register they stand for. A register output farther
than the reach goes through a spare ``buf_4`` beside it as a full-cycle
path. The mapper stops with a message where no spare of a kind lies within
reach (``make -f tools/metal_eco.mk map-bad`` shows it) or where no small
cut exists.

The route (``flow/eco/metal_route.tcl``) applies the edits to the base's
``6_final.odb``, clears the don't-touch mark only on the listed spares and
the tie nets they leave, destroys the wires of the touched nets and routes
them again by incremental global and detailed routing. It stops on any
added, removed, moved or resized cell, a changed shape on a grid-only
layer, overflow, a router violation, an antenna that layer changes do not
clear, or a new setup, hold, capacitance or fanout failure and a slew more
than 0.05 ns over the flow's 0.8 ns margin.
