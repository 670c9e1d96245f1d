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

![Placed top, run top-3](runs/top_place.png)

**Status: not signed off.** Both levels are placed and the bank has a trial
clock tree. Routing, GDS, flat timing, IR drop and the whole sign-off runs are
still open (see Status below).

## Targets and results

The targets are the specification's. Each figure names the run that made it.
The flow runs are recorded in `runs/`, the testbench in the testbench
datasheet, and the own checks in the checks document.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.9434 ns | bank placed WNS -11.4 ps; top placed WNS -388.4 ps before the stage A fix | bank-3, top-3 (placement, ideal clocks) |
| Hit bandwidth, four ports on four banks | 64 B per cycle | 64.0 B per cycle over 1,000 cycles | testbench `+test=workload` on RTL |
| Hit latency | 9 cycles | at most 8 edges on every certain hit | all twelve testbench runs on RTL |
| Bank clock insertion (plan's split) | 190 ps of 595 ps | 184.0 ps mean at SS, 53.2 ps register skew (placement estimate of wires) | bank-5 trial tree |
| Cells, bank | about 21,000 (ceiling 42,000) | 21,034 synthesized with 1 staging line; 21,727 with injection kinds 4 to 7 | bank-3, trial tree record |
| Cells, top | about 17,000 (ceiling 34,000) | 19,020 synthesized | top-3 |
| SLVT share | at most 32% | 9.6% bank, 5.8% top, placed | bank-3, top-3 |
| Bank outline and utilization | near square, 53% start | 151.8 x 132.3 um, 53.0% | bank-3 |
| Top outline | near 2.2:1, channels at most 10 um | 707.0 x 324.6 um (2.18:1), 9.8 um channels | top-3 |
| Insertion delay and skew, flat | 595 ps, 100 ps | not measured yet | |
| Setup and hold at SS and FF, routed | no violation | not measured yet | |
| Static IR drop | 3% each rail at 1.25 x workload | not measured yet | |

Function, on RTL: the twelve testbench runs pass (`signoff run --only
design,bench` on both levels); the Murphi models pass all eight checks and
reproduce each of fifteen counterexamples; the reference model's 110 tests and
4,948 SEC-DED vectors against the RTL pass. On the placed netlists the scan
shift of all 20 chains, the four-state runs (no control output unknown after
reset, and nothing unknown past the clamps in a power cycle), MBIST from the
ring on every bank, SLVT share, cell count and utilization pass, and each of
these checks fails on its bad input. Mutants: 28 of 30 (93%) and 15 of 20 in control
logic (75%) are caught, against bars of 85% and 70%
(`signoff run --only design,bench,mutants` on the testbench's commit
"Testbench: pseudo-LRU victim order in every set...").

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur from
Debian for the protocol models. OpenROAD-flow-scripts' ASAP7 platform is read
in place from `$FLOW_HOME`; none of its files are copied here.

## Test command

CI runs `bash .ci/run`, which installs what it uses and calls

    make ci

`make ci` runs `signoff lock`, `signoff run --only lock,design,bench,mutants`
on `rpc_top` and `--only lock,design,bench` on `rpc_bank`, the reference
model's tests and the SEC-DED tables against the RTL, the bank flow through
global placement with its checks, the floorplan and scan target check and its
fault case, and `signoff run --early` on both levels. It ends with a line
`N passed, N failed`.

Other entry points are `make model` (the Murphi models, outside CI),
`make bank-place` and `make top-place` (the flow through placement), and
the checks of `mk/checks.mk`.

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
both levels placed on the designed floorplan.

Open: listed in `signoff/pending` and below.
