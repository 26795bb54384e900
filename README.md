# marrakech-mfib

Eight-port gigabit IPv4 multicast router for the Lattice LFE5U-85F-8BG554,
in Verilog. Frames from eight RGMII ports are stored in a 128 KiB shared
buffer while their (S,G) and (\*,G) lookups walk bitmap-compressed tries in
block RAM and two external 150 MHz SRAMs; forwarded frames are replicated to
their outgoing ports with the header rewritten on egress.

## Test command

    make venv && make test

`make test` lints the RTL, runs the software and simulation tests, synthesizes
the whole design and packs it for the device. It ends with a line
`N passed, N failed`.

## Status

Work in progress; see the known issues below.

## Known issues

- The design is not complete yet.
