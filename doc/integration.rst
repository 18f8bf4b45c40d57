=================
Integration notes
=================

Kuduro-MCD is delivered as a hard block, ``kuduro_mcd``, with its GDS, LEF,
Liberty views per corner, final netlist, SPEF and SDC, built by ``make
views``. The ports, registers and their timing are given in the interface
specification, and the function in the specification.

Placement in the chip
=====================

The block takes its pixels from the flat-field block on its west edge and
sends the mask to the overlay block and the records to the chip's record
fabric from its east edge. The register port, the clocks, the resets and the
scan ports are on the south edge, under the centre spine. The pins were
placed for this data flow, and the chip should bring those signals to the
same edges.

Signals use Metal1 to Metal5 inside the block, and Metal5 is also the only
layer over the SRAMs that carries signals. TopMetal2 is left to the chip.

Power
=====

VDD and VSS come out as TopMetal1 stripes over the whole block. The chip's
TopMetal2 straps should cross every TopMetal1 stripe, since the static drop
was judged with the block fed where such straps cross them, and the limit of
3% of each rail is the block's own share of the chip's drop budget. The
SRAMs' VDD!, VDDARRAY! and VSS! pins are joined inside the block.

Clocks and resets
=================

``clk_pix`` (120 MHz) and ``clk_reg`` (40 MHz) are asynchronous to each
other, and each has its own tree inside the block. Port budgets count from
the mean clock arrival at the block's registers, so the chip balances the
block's clock pins against that arrival, which the Liberty views hold.

Both resets are asserted asynchronously, released through synchronisers
inside the block, and must be held low for at least 200 ns. The first
``pix_sof`` after a pixel reset is accepted from the 8th ``clk_pix`` cycle
after the release.

Test
====

With ``scan_mode`` high, the reset synchronisers are bypassed and the SRAM
enables are held low. ``scan_en`` selects shift. The eight chains run from
``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on ``clk_pix`` and chain 7
on ``clk_reg``. Their order and lengths are written by the flow into
``scan_chains.txt`` beside the placed database. Shift is timed at 40 ns on
both clocks. The SRAMs' BIST ports are tied off, so the memories are
reached only through the data path.

Timing views
============

The fast Liberty views of the SRAMs are characterised at -55 C, against the
standard cells' -40 C. The fast corner of the block's views therefore mixes
the two temperatures, as the kit supplies them.
