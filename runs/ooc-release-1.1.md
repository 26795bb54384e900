# Out-of-context timing of the units changed for release 1.1

    make ooc-buffer-seeds, make ooc-host-seeds, make ooc-lookup (seed 1), make ooc-ports (parser)

Each changed unit was placed and routed alone with nextpnr `--out-of-context`
and the static placer, a third above its clock, on the working tree of the
change named in the table. The runs were made while the changes were made,
so each names the tree it ran on; none was repeated on the release commit.

| Unit | Tree | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| buffer, release 1.0 | 0054402 | 167 | 172.89 | **162.39** | 175.78 | 173.79 |
| buffer, last-cell promise | 0054402 and the promise | 167 | 171.32 | 168.01 | **163.53** | 173.79 |
| host, release 1.0 | 0054402 | 167 | 173.58 | 178.99 | 173.85 | 174.22 |
| host, release 1.1 registers and rules | a43b821 | 167 | 172.29 | 179.21 | 170.59 | 175.13 |
| host, counter read registered on arrival | aa87d8a | 167 | 178.1 | | | |
| lookup core side | 932ce92 | 167 | 206.7 | | | |
| lookup core side, full flag a cycle late | aa87d8a | 167 | 220.3 | | | |
| filter stage, kept ripple | 256ec6c | 167 | 181 | 187 | | |
| engine, arbiter change | 2821193 | 125 | 146.65 | | | |
| SRAM controller, arbiter change | 2821193 | 200 | 267.24 | | | |
| filter stage, kept ripple | 2821193 | 167 | 195.01 | | | |
| parser, key after the header | e556277 | 167 | 195.2 | | | |

The buffer misses its out-of-context target on one seed of four, before and
after the last-cell promise, each time in the admission counters, which the
promise does not touch; the promise register's own input arrives at 3.22 to
4.05 ns. The filter stage without the kept ripple (aa87d8a) was not run
alone; in the full design on the committed seed its worst path is not among
the late ones. The receive MAC, egress, punt unit and the key stage were not
changed and not run again.
