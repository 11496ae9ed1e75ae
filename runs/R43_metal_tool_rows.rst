.. ===========================================================================
.. R43_metal_tool_rows.rst    The metal ECO's tool rows tried again
.. ===========================================================================

==============================================
R43 The metal ECO's tool rows tried again
==============================================

1. Purpose
==========

Two rows of ``tb/pending`` hold goals of the revision 3 metal ECO open
with a reason that starts with ``tool:``: ``*_metal:goals:cells_added``
and ``*_metal:goals:cells_removed``. They were set in R38, where the
sign-off command counted one cell added and one removed on each grade,
though no cell is added or removed. This run asks the command again, on
blocks rebuilt from committed files.

2. What was run
===============

On a new, empty build of a checkout of ``49abbf7`` (the commit at which
the metal ECO runs, as the README gives), at the pinned 8 threads:

* ``make tech``, then the layouts of both grades side by side (release
  1.6 as that commit's flow builds it), 7 min;
* ``make GRADE=vrd base-digest`` and ``make GRADE=vrd_1200 base-digest``:
  both rebuilt blocks equal the committed base-layer digests;
* ``make GRADE=vrd eco-layout`` and ``make GRADE=vrd_1200 eco-layout``:
  the metal ECO of each grade, about 4 min each;
* ``signoff run signoff/GRADE_metal.toml --only goals,frozen -v`` for each
  grade, each with its own ``--out``.

Only the groups ``frozen`` and ``goals`` ran. The goals whose figures
come from other checks (setup slack, bench cycles, power, die area) read
"measured no figure", since ``--only`` left those checks out; they are
not judged by this run. No whole sign-off of the revision 3 blocks ran,
and the ECO's own checks (``make eco-checks``) did not run.

3. Results
==========

==============================  =================  =================
Item                            ``vrd_metal``      ``vrd_1200_metal``
==============================  =================  =================
frozen, 8 items                 8 of 8 passed      8 of 8 passed
base_layers                     0 changes          0 changes
cells_added (goal at most 0)    1, open (tool)     1, open (tool)
cells_removed (goal at most 0)  1, open (tool)     1, open (tool)
cells_moved, cells_resized      0, 0               0, 0
nets_rerouted                   77 (goal 76)       69 (goal 69)
==============================  =================  =================

The command counts as before: one cell added and one removed on each
grade, the revision ties, while ``base_layers`` shows no change. In the
DEF of both blocks, before and after the ECO, ``spare_revision_0_tiehi``
and ``u_ring_node.u_revision/_01_`` stand at the same places; only the
net ``revision_bit_0`` moves from the second to the first. The two
``tool:`` rows stay, with the base-layer digests and ``base_layers``
standing in.

``vrd_metal`` fails one goal of its own: the patch record of this build
has 77 touched nets (``build/vrd_metal/eco/metal.json``), against the
bound of 76 taken from R38. R38 ran at ``ec0b5d0``, before the binding
change of ``8f5e1d0``, which ``49abbf7`` holds; that change gives
``vrd`` a different binding and one more touched net. ``vrd_1200``
keeps its 69. The bound in the configuration at ``49abbf7`` is therefore
one net short for ``vrd``. The metal ECO is not released, and the bound
was not changed.

Excerpts: ``R43/goals_vrd_metal.txt`` and ``R43/goals_vrd_1200_metal.txt``.
