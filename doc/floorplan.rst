Floorplan
=========

Locked shell
------------

Both images hold one shell netlist at one placement. The shell is everything
in ``tpc_top`` except the readout core (instance ``core``: decoders, finders,
normalizers, formatter and histogrammers), so the link receivers, event
builder, SDRAM buffer, Ethernet unit, control unit, clock generator and I/O
ring are the same cells on the same sites in the physics and the calibration
image, and only the core is placed per image.

Synthesis
~~~~~~~~~

The shell is synthesized once, as ``tpc_top`` with ``readout_core`` as a black
box (``flow/synth_shell.sh``), and the core once per image, as
``readout_core`` with the image's VARIANT (``SYNTH_TOP=readout_core
flow/synth.sh``). ``flow/join.sh`` reads both netlists, flattens the core into
the shell and writes the image without optimising again, so every shell cell
keeps its name, type, parameters and connections. It then compares the
image's shell cells with the shell netlist and fails on any difference.
``make synth`` builds the physics, calibration and golden (VARIANT 2) images
this way, and ``make pack``, which CI runs, packs physics and calibration.

The shell digest is a SHA-256 over the shell cells of a netlist, each by
name, type, parameters, attributes and the nets on its pins. A net is named
after the shell pin that drives it, or after its shell names where the core
or a pin drives it, so the digest does not depend on the bit numbers that
Yosys writes. ``flow/shell_netlist.py`` computes and compares it, and the
join stores it as the ``shell_digest`` attribute of ``tpc_top``, which nextpnr
copies into the netlists it writes.

A constant driven out of the core would become a constant on the shell pins
once the core is flattened into the shell, and the shell cells would then
differ between images. The join therefore draws each constant bit of the
core from a VLO or VHI cell of its own, which nextpnr packs into its own
constant nets. One shared cell would join the shell nets it drives into one
net and rename them. This is needed for the core's ``image_variant`` output,
which the control unit reads for its identification register.

Nothing that the shell uses may depend on the image. ``make shell-variants``
synthesizes the shell once more with ``tpc_top`` at the calibration variant
and requires the same digest.

Placement
~~~~~~~~~

The shell placement is taken from one placement of the physics image with
the block RAM and multiplier regions of the floorplan below (``make
shell-reference``, the first seed of ``SEEDS``). Every image inherits the
shell's paths from it, so the reference should be a seed whose shell clocks
meet their targets once routed. ``flow/shell_placement.py`` writes every
shell cell of it with its BEL into ``constraints/shell_placement.tsv``, whose
first line names the generator, the shell digest and the run. The file is
generated, committed with its generator, and made again whenever the shell
digest changes. On the RTL of 99d6b19 it binds 31,856 of the 132,700 packed
cells of the physics image (3.5 MB).

``make pnr`` gives the file to ``flow/pnr.sh`` (``PNR_SHELL_PLACEMENT``),
which checks that the image carries the file's shell digest and runs
``flow/shell_lock.py`` as a ``--pre-place`` script. The script binds each
listed cell to its BEL at user strength after packing, and the static placer
treats every bound cell, and every cluster whose cells are all bound, as
fixed. It stops nextpnr when a listed cell or BEL does not exist, when a BEL
is taken or when a bound slice is illegal. After both images are placed and
routed, ``flow/shell_check.py`` compares them.

Packed cells need the following rules, which the generator, the script and
the check share (``flow/shell_cells.py``):

- A packed cell belongs to the core when its name starts with ``core.``, and
  to the shell otherwise.
- The packer splits carry cells, distributed RAMs and global buffers into
  cells named after their source cell or net, which are the same in every
  image. The carry cells that it adds at the ends of a chain are numbered
  over the whole image instead, so their numbers differ between images
  (1,080 of the 29,036 packed shell cells on 29f63cd). They are named after
  the nearest named cell of their chain and the carry steps to it, for
  example ``carry+2:NAME``.
- nextpnr places a LUT with the flip-flop on its output, a carry chain and a
  distributed RAM with its write port as one cluster. A cluster that held
  shell and core cells could be bound in one image only, so the generator
  and the check refuse an image with one. The joined images of 29f63cd have
  none.
- The packer's constant drivers (``$PACKER_GND`` and ``$PACKER_VCC``) share a
  slice with one flip-flop whose data input they tie, and go with that
  flip-flop's part. A constant driver left free would carry a bound
  flip-flop away with it.
- The global clock buffers are placed by the packer, and the listed BEL must
  be theirs. The I/O cells are bound from the file like the rest, so the
  file must be made again when the LPF moves a pin.

Checks
~~~~~~

``flow/shell_check.py`` reads two placed or routed images and fails when
their shell digests differ, when a shell cell is in one image only, has
another type or sits at another BEL, when a cell of the placement file is
not at its BEL, or when an image or the file is missing. ``make test`` runs it
on the small constructed images of ``tests/cases/shell_check``, one of them
with a planted move, and on a missing file (``flow/test_shell_check.py``).

Each placement in ``flow/pnr.sh`` ends after ``PNR_PLACE_LIMIT`` (45 minutes
by default), and a seed that reaches the limit is recorded as failed in the
summary. ``PNR_TMDRIV=1`` runs the placer timing-driven for comparison, and
``PNR_PLACE_ONLY=1`` stops after placement.
