# Kayonza-LLC

Kayonza-LLC is the 512 KB shared last-level cache of a zonal-gateway SoC: four requester ports, eight banks of
64 sets by 16 ways of 64-byte lines with way-reserved allocation per partition, an AXI4 master port per bank and
an APB3 register file. It is implemented on ASAP7 at 850 MHz as a hardened bank (`llc_bank`, placed eight
times) and a top (`llc_top`) with the crossbars, the register file and the AXI4 slices.

![Bank after placement](doc/images/bank_placed.png)

**Status: not signed off.** The RTL, testbench, protocol models and both levels' flows through placement exist;
routing, GDS and the whole sign-off run are in progress. RTL freeze has not been declared.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, derated | 850 MHz (1,176 ps) | bank placed WNS -796 ps (RTL pin paths) | bank placement, 22:32 netlist |
| insertion delay | at most 590 ps | bank trial tree 350 ps at SS (share 160 ps) | bank trial tree |
| skew | within 100 ps | bank 34 ps at SS, 31 ps at FF | bank trial tree |
| SLVT share | at most 35% | bank 16.6% | bank trial tree |
| read-hit latency | at most 9 cycles | 8 | bench workload run |
| port beat rate | 100% | 87.9% | bench workload run |
| static IR drop | 2% per rail (0.7% bank, 1.3% top) | not run | |
| clock slew | 60 ps | not measured | |

## Building and testing

The test command, run by `.ci/run`, is `make ci`. `make signoff` rebuilds both levels to GDS and runs the
sign-off command at each level. `make model` runs the protocol models (outside CI, needs the `rumur` package).

The project needs the machine's `signoff` command for sign-off, OpenROAD, KLayout and Verilator, and the team's
synthesis, layout, simulation and equivalence tools, which are named only under `tools/` (see
`tools/README.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `model/` | reference model, SRAM models, protocol models |
| `tb/`, `tests/cases/` | the self-checking testbench and its cases |
| `constraints/` | SDC by level and mode, and the grade set-up |
| `flow/`, `scripts/` | layout scripts by stage, and the floorplan check |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, review table |
| `runs/` | the run table and records |
| `tools/` | everything that names a tool |
