# Kuduro-MCD

Kuduro-MCD is the microcrack detector block of a solar-cell inspection chip,
in IHP SG13G2 at a 120 MHz pixel clock. It takes one corrected 16-bit
electroluminescence pixel per cycle, computes a Hessian ridge response at
two scales, thins it by non-maximum suppression, links the surviving pixels
into labelled segments in raster order, and sends a crack mask with a label
per pixel on one stream and segment, tile and frame records on a 64-bit
valid/ready link. It holds eleven 512x64 and two 512x32 two-port SRAMs.

The block is **not signed off**. The table below gives the state of each
target.

## Targets

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| `stream_cycles` (workload) | at most 78,108 | not yet run | |
| `mask_latency_cycles` (workload) | at most 10,588 | not yet run | |
| logic cells after synthesis | planned 32,000, ceiling 64,000 | 33,492 (two scales) | 4cf9b6a, runs/sizing.rst |

## Layout

No layout yet.

## Building and testing

The test command, which CI runs, is

    make ci

It needs the tools listed in `tools/README.rst` and the installed sign-off
command `signoff`, which judges the design and which the project does not
contain. Documents are in `doc/`: the specification, the interface, the
design review and the floorplan. Run records are in `runs/`.
