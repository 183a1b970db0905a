antenna-strict
==============

The kit's antenna deck counts a net as protected when diffusion joins it
anywhere in the finished layout. A gate whose driver is reached only
through a higher metal is then judged against the rule with a diode on the
lower layers too, although the diffusion is not yet joined while those
layers are made. ``make antenna-strict`` runs a copy of the deck, written
at run time by ``scripts/antenna_strict.py``, that asks at each layer
whether diffusion is joined up to that layer and judges every ratio against
the rule without a diode (Ant.b).

Bad input
---------

``make antenna-strict-bad`` draws a gate of 0.2 um2 under a Metal1 plate of
3,600 um2, whose only diffusion is joined through Metal2. The kit's deck
reports nothing on it. The strict copy fails it on every layer:

.. code-block:: text

   Ant.b_Metal1             1 markers
   ...
   Ant.b_TopMetal2          1 markers
   antenna (strict)             FAIL  7 markers

Top of release 3.2
------------------

The strict copy (``make antenna-strict``, 4 threads) ran on the top's GDS
of the release run, a clean checkout of commit d81ca2b (SHA-256 begins
``2fdbe09a``). It found no marker in 12 minutes.

.. code-block:: text

   antenna (strict)             PASS  0 markers

Top of release 3.1
------------------

The strict copy (``make antenna-strict``, 4 threads) ran on the top's GDS
of the working build of commit 1731f64 (SHA-256 begins ``1b4f36c9``), whose
DEFs and netlists the release run of the same commit repeats byte for
byte. It found no marker in about 11 minutes.

.. code-block:: text

   antenna (strict)             PASS  0 markers

Top of release 3.0
------------------

The strict copy ran at 3 threads on the top's GDS of the 3.0 build of
commit f7eb2db (SHA-256 begins ``5053b4eb``), whose DEFs and netlists the
release run of the same commit repeats byte for byte. It found no marker
in 657 s.

.. code-block:: text

   antenna (strict)             PASS  0 markers

Top of release 2.1
------------------

The strict copy ran at 4 threads on the top's GDS of the release 2.1 build,
a clean checkout of the release commit a08022e built with ``make signoff``
(``runs/release-2.1.rst``). That is the metal-only top with the 2.1
partitions in it (SHA-256 begins ``205c15d4``, the hand-off GDS). It found
no marker in 628 s.

.. code-block:: text

   antenna (strict)             PASS  0 markers

Top of release 2.0
------------------

The strict copy ran on the top's GDS, which holds the four partitions, at 3
threads. Both runs found no marker.

===============================  ==============  ========  =======
GDS                              Run             Markers   Time
===============================  ==============  ========  =======
top of ``f7-top-c``              ``antenna-a``      0         11.7 min
top of the signed-off 2.0 build  ``antenna-b``      0         11.4 min
===============================  ==============  ========  =======

The second GDS is the one that the sign-off runs of ``runs/f7-base-2.0.rst``
passed (its SHA-256 begins ``5b024ae1``). The diodes that
``flow/scripts/top_pre_grt.tcl`` places beside the partitions' inputs and
beside each gate that a partition drives protect the nets that cross a
partition edge, which the abstracts leave without antenna values. Ratios
with a diode (Ant.e) are not judged by this copy, since every ratio is held
to the rule without one.
