# Run records

A run that decides something gets a short record here, failed runs too.
Each record is one Markdown file named after the flow step and its subject
(for example `pnr-seeds-first-closure.md`). It gives the command as typed,
the commit it ran on, the tool versions, a few paragraphs on the cause of
what it found and the fix that followed, the lines of the tool reports that
show it, a before-and-after table where a fix was made, and what failed or
was not checked.

The figures come from the files that the flow writes under `build/flow/`:

| File | Written by | Contents |
|---|---|---|
| `synth/utilization.txt` | `make synth-pack` | cell counts after synthesis and after packing |
| `synth/time.txt` | `make synth-pack` | run time of yosys and of the nextpnr pack |
| `synth/ebr_check.log` | `make synth-pack` | registers feeding the top-level table with an asynchronous reset |
| `pnr/seedN/summary.txt` | `make pnr`, `make pnr-seeds` | achieved frequency of every clock against its target, hold, the longest routed path of each crossing, utilization |
| `pnr/seedN/endpoints.txt` | `make pnr`, `make pnr-seeds` | every endpoint that arrives after its clock's period, with the source lines of its net |
| `pnr/seedN/placement.png` | `make pnr`, `make pnr-seeds` | placement, one block per tile, coloured by unit, with a legend |
| `pnr/seedN/crossings.txt` | `make pnr`, `make pnr-seeds` | every routed crossing path with its kind, delay and bound from the clock and reset plan |
| `pnr/seedN/floorplan.txt` | `make pnr`, `make pnr-seeds` | where the clock resources, units, cross-die stages, block RAMs and SRAM capture registers were placed |
| `mutate/mutate.log` | `make mutate` | each planted fault and the check that caught it |

`make test` also writes `build/step-times.txt`, the wall and processor time
of each step, and `build/time-limits.txt`, every simulation stopped at its
time limit.

Logs, netlists, routed designs and bitstreams stay in `build/` and are never
committed. A record quotes the lines it needs.

`make pnr` places and routes the committed seed (`PNR_SEED`), and
`make pnr-seeds` runs seeds 1 to 4 side by side, one nextpnr process and one
core each. Neither is part of `make test`.
