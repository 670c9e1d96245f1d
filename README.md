# Ancud-RPC

Ancud-RPC is the ray payload cache of one GPU shader cluster, built in ASAP7
for a 1.06 GHz core clock. Four request ports (two shader, two traversal) reach
eight 16 KB banks by line interleave, hits return through an 8-to-4 crossbar,
and misses fill and write back over a 128-bit AXI4 master to the cluster L2.
Each bank is four-way over 64 sets of 64-byte lines, with SEC-DED per 32-bit
word, a poison flag and tag parity. The banks (`rpc_bank`, hardened once and
placed eight times) sit on the switched supply VDD_BANK, and the top
(`rpc_top`) with the hint queue, AXI4 master, register ring and power
sequencer stays on VDD.

![Placed top, run top-5](runs/top_place_5.png)

**Status: not signed off.** The bank is routed to GDS and has had a whole
sign-off run (run bank-8), in which every check passed except slack, IR drop
and mutants, each listed in `signoff/pending`.
The top is placed within the period, has its clock tree and a global route
without overflow, but its detailed route, GDS, flat timing and whole sign-off
run are still open (see Status below).

## Targets and results

The targets are the specification's. Each figure names the run that made it.
The flow runs are recorded in `runs/` (`runs/runs.csv` and one record a run),
the testbench in the testbench datasheet, and the own checks in the checks
document.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank, routed, SS 0.63 V 100 C | 0.9434 ns, no violation | setup -1.2 ps on one endpoint, hold +6.7 ps (FF) | bank-8, sign-off `bank.full2` |
| Core clock, top, placed | slack no worse than -47 ps | +1.1 ps at SS with ideal clocks (scan flops, clock gates, OCV, uncertainty) | top-5 (placement) |
| Core clock, top, global route | no violation | setup -97.6 ps, hold -29.2 ps | top-5 (global route) |
| Hit bandwidth, four ports on four banks | 64 B per cycle | 64.0 B per cycle over 1,000 cycles | testbench `+test=workload` on RTL |
| Hit latency | 9 cycles | at most 8 edges on every certain hit | all twelve testbench runs on RTL |
| Bank clock insertion (plan's split) | 190 ps of 595 ps | 200.5 ps mean at SS, 51.9 ps skew, routed | bank-8 |
| Top clock tree | 595 ps insertion, 100 ps skew (flat) | 657 ps mean at SS, 215 ps skew over the top's registers; flat measure not made | top-5 (clock tree) |
| Cells, bank | about 21,000 (ceiling 42,000) | 20,873 synthesized with 1 staging line | bank-8 |
| Cells, top | about 17,000 (ceiling 34,000) | 18,040 synthesized | synthesis of the current RTL |
| SLVT share | at most 32% | 20.7% bank (routed), 3.9% top (placed) | bank-8, top-5 |
| Bank outline and utilization | near square, 53% start | 152.1 x 132.6 um, 59.9% routed | bank-8 |
| Top outline | near 2.2:1, channels at most 10 um | 707.0 x 324.6 um (2.18:1) | top-5 |
| Static IR drop, bank's share | 0.8% each rail | VDD_BANK 0.62%, VSS 1.19% (bank-8); 0.75% and 0.67% on the committed grid, with setup at -22.1 ps (bank-9) | bank-8, bank-9 |
| Power, bank | | 42.1 mW at the workload's activity | bank-8 |
| Insertion delay and skew, flat | 595 ps, 100 ps | not measured (the top is not routed) | |
| Static IR drop, top | 3% each rail | not measured | |

Function, on RTL: the twelve testbench runs pass on both levels; line
coverage of the top is 99.9% and branch coverage 98.8% (90% needed); the
Murphi models pass all eight checks and reproduce each of fifteen
counterexamples; the reference model's 110 tests and 4,948 SEC-DED vectors
against the RTL pass. Mutants of the top: 28 of 30 and 16 of 20 in control
logic, over their bars of 85% and 70%. Mutants of the bank, drawn over the
bank alone and caught by the same top-level testbench: 23 of 30 (76.7%),
below the bar, and 17 of 20 in control logic. The seven survivors change
nothing that a port of the top shows; each is listed with its reason in
`signoff/pending`.

Gate level: the bank's synthesized and routed netlists pass all twelve runs
from random starts (24 of 24), and the synthesized top passes its twelve.
The bank's routed netlist is equivalent to the RTL (`rtl` check, 14,745
points), and its layout passes DRC, LVS and the routing checks in run bank-8
(ASAP7 has no antenna rules). The own checks pass on the routed bank: scan
shift through both chains (2,238 and 2,237 flops), the four-state power
cycle, MBIST from the ring on all eight banks, the SLVT share, the cell count
and utilization. Each own check fails on its bad input.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur from
Debian for the protocol models. OpenROAD-flow-scripts' ASAP7 platform is read
in place from `$FLOW_HOME`; none of its files are copied here.

## Test command

CI runs `bash .ci/run`, which installs what it uses and calls

    make ci

`make ci` runs `signoff lock`, `signoff run --only
lock,design,bench,coverage,mutants` on `rpc_top` and `--only
lock,design,bench,coverage` on `rpc_bank`, the reference model's tests and the
SEC-DED tables against the RTL, the bank flow through global placement with
its checks, the floorplan and scan target check and its fault case, and
`signoff run --early` on both levels. It ends with a line `N passed, N
failed`.

Other entry points:

| Command | What it does |
|---|---|
| `make model` | the Murphi models, outside CI |
| `make bank-gds`, `make top-gds` | the flow of one level to GDS (`bank-place`, `top-place` and the other stages too) |
| `make check-all`, `make check-final` | the own checks on the placed and on the final netlists |
| `make flat-timing` | insertion delay, skew, setup and hold of both levels in one session a corner and mode |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and UPF of both levels, with a manifest |
| `make signoff` | both levels from a clean checkout to GDS, the own checks, flat timing and both whole sign-off runs |

The own scripts stand beside `signoff`, never in its place: only SIGNOFF PASS
from `signoff run` signs a level off. The flat timing script is the only
measure of the insertion delay and skew targets, which sign-off judges one
level at a time.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the three SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, SEC-DED tables and the Murphi models |
| `tests/` | unit tests, gate-level benches, and `cases/` written by the model |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | OpenROAD Tcl stages and OpenDB scripts |
| `signoff/` | sign-off configurations, the locked limits and pending items |
| `doc/` | specification, interface, unit chapters, review table, integration notes |
| `upf/` | power intent of PD_TOP and PD_BANK |
| `runs/` | run table, run records and layout pictures |

## Status

Closed: specification, interface and review table; the Murphi models; the
reference model and its cases; the whole RTL at full size; the testbench;
both levels placed on the designed floorplan within the period; the bank
routed to GDS with its views for the top, written one corner a session.

Open, each listed in `signoff/pending` with its figure and cause:

- The bank's VSS drop (1.19% against 0.8%) and one setup endpoint (-1.2 ps)
  in run bank-8, whose views the top uses. Run bank-9, on the committed flow
  with the tag grid kept to the macro outline, meets the drop on both rails
  (0.75% and 0.67%) but misses setup by 22.1 ps on two clock gate enables
  behind the data macros and the slew limit on 4 pins.
- The bank's mutant score (23 of 30), whose survivors no port shows.
- The top's detailed route. Its global route converges only with every track
  in use, because the spine's horizontal tracks over bank columns 1 and 2 are
  about 95% taken by the buses. A taller spine (80 um) placed at -5.3 ps and
  routed globally in 8 extra iterations, but was not carried on. Merging each
  column's write-back data along the spine, as the response buses are, would
  be an RTL change.
- The top's clock tree: 657 ps mean at SS and 215 ps of skew, over the 595 ps
  limit, so the register tree needs another structure.
- Flat timing, the top's IR drop, its gate-level runs on a final netlist and
  its whole sign-off run.

The RTL is not frozen, because the spine's congestion may still need the
write-back merge above.
