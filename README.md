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

![Routed top, run top-7](runs/top_final_7.png)

**Status: not signed off.** The bank is signed off: its whole sign-off run
(run bank-10, `build/signoff/bank.10`) ends in SIGNOFF PASS, and a rebuild
from a clean checkout repeats every figure (run bank-10r). The top has been
routed to GDS on the bank's final views and run whole through sign-off
twice: run top-7 (`build/signoff/top.7a`) and run top-7c
(`build/signoff/top.7c`), whose global route assigns a tenth of the nets to
layers by resistance. The run of top-7c ends in SIGNOFF OPEN: 25 checks
pass, among them function, equivalence, gate-level runs, crossings, LVS,
DRC, power and the grid, and setup and hold, slew, clock-pin slew, IR drop
and the record are missed, each listed in `signoff/pending` (see Status
below).

## Targets and results

The targets are the specification's. Each figure names the run that made it.
The flow runs are recorded in `runs/` (`runs/runs.csv` and one record a run),
the testbench in the testbench datasheet, and the own checks in the checks
document.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank, routed, SS 0.63 V 100 C | 0.9434 ns, no violation | setup +2.3 ps, hold +7.8 ps (FF) | bank-10, sign-off `bank.10` (PASS) |
| Core clock, top, placed | slack no worse than -47 ps | -0.9 ps at SS with ideal clocks | top-7 (placement) |
| Core clock, top, routed | no violation | setup -59.6 ps (func, SS), functional hold met, hold -240.8 ps (shift, SS) | top-7c, sign-off `top.7c` |
| Hit bandwidth, four ports on four banks | 64 B per cycle | 64.0 B per cycle over 1,000 cycles | testbench `+test=workload` on RTL |
| Hit latency | 9 cycles | at most 8 edges on every certain hit | all twelve testbench runs on RTL |
| Bank clock insertion (plan's split) | 190 ps of 595 ps | 198.1 ps mean at SS, 61.7 ps skew, routed | bank-10 |
| Insertion delay and skew, flat | 595 ps, 100 ps | 590.9 ps and 82.3 ps at SS, 420.2 ps and 59.7 ps at FF, on the final netlists and extractions of both levels; flat setup -141.0 ps at SS (func) | top-7c with bank-10 (`build/flat_t7c`) |
| Top register tree | balanced to the banks | 521.0 to 568.0 ps at SS routed (47.0 ps skew), bank clock pins at 353 to 374 ps; 71 clock pins over the 60 ps slew limit at TT | top-7c |
| Cells, bank | about 21,000 (ceiling 42,000) | 20,821 synthesized, 28,870 placed | bank-10 |
| Cells, top | about 17,000 (ceiling 34,000) | 18,040 synthesized; 32,929 routed (2,952 of them hold delay cells) | synthesis of the frozen RTL, top-7c |
| SLVT share | at most 32% | 18.7% bank, 7.0% top (both routed) | bank-10, top-7c |
| Bank outline and utilization | near square, 53% start | 152.0 x 132.5 um (1.15:1), 60.0% routed | bank-10 |
| Top outline | near 2.2:1, channels at most 10 um | 708.1 x 350.1 um (2.02:1), 80 um spine, 68.6% routed | top-7, top-7c |
| Static IR drop, bank's share | 0.8% each rail | VDD_BANK 0.78%, VSS 0.69% | bank-10 |
| Power, bank | | 44.8 mW at the bank testbench's workload | bank-10 |
| Static IR drop, top's share | 1.6% each rail | VDD 2.94%, VSS 3.94%, VDD_BANK 3.18% at the bumps, with each bank drawing 44.8 mW | top-7c, sign-off `top.7c` |

Function, on RTL: the top-level testbench's twelve runs pass on both
levels, and the bank testbench's ten runs at the bank's own ports pass on
the bank. Line coverage of the top is 99.9% and branch coverage 98.8%, of the
bank 100% and 99.1% (90% needed). The Murphi models pass all eight checks and
reproduce each of fifteen counterexamples, and the reference model's 110
tests and 4,948 SEC-DED vectors against the RTL pass. Mutants of the top: 28
of 30 and 16 of 20 in control logic. Mutants of the bank: 27 of 30 and 19 of
20, caught by the bank testbench alone (run `bank.tb7`), which is the bank's
main bench, so that a release judges it. The survivors (3, 8, 21 and control
mutant 102) and why no port shows them are given in the testbench datasheet,
section 12.

Gate level: the bank's synthesized and routed netlists pass the bank
testbench's runs from random and all-ones starts (20 of 20 in run bank.10),
and the top's synthesized and routed netlists pass its twelve runs from the
same starts (sign-off `top.7a`). Both routed netlists are equivalent to
their synthesized netlists and to the RTL, and the routed top passes LVS
(ASAP7 has no antenna rules). The own checks were run on the final
netlists of runs bank-10 and top-7c (`build/checks_t7c`), and of top-7
before it: scan shift through the bank's 2 and the top's 20 chains, the
four-state power cycle, MBIST from the ring on all eight banks, the SLVT
share, the cell counts (top 32,929 of 34,000) and utilization pass. Each
own check fails on its bad input.

The RTL is frozen at commit b1d963f (specification, section 13), with the
outlines that the floorplans reached.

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
| `make handoff` | LEF and Liberty per corner of both levels, the top's GDS, netlist, SPEF, UPF and SDC per mode and corner, drop maps, a manifest and checksums, from the final databases and sign-off runs without building |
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
| `tb/` | self-checking testbenches of the top and of the bank |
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
reference model and its cases; the whole RTL at full size, frozen; both
testbenches; the bank signed off (SIGNOFF PASS, run bank-10, recorded in
`runs/signoff.csv`) with its views for the top, written one corner a
session, and rebuilt from a clean checkout with the same figures (run
bank-10r); the top routed to GDS with no router violation and run whole
through sign-off (runs top-7 and top-7c); flat timing and the own checks
on the final netlists of both levels.

Open, each listed in `signoff/pending` with its figure and cause:

- Top setup and slew: -59.6 ps at SS and 85 pins over the slew limit in
  run top-7c, on long repeated nets over the banks (-111.7 ps and 167 pins
  in run top-7, before a tenth of the nets was assigned to layers by
  resistance).
- Top hold in shift mode, -240.8 ps at SS, between the ring_clk and clk
  trees, which the flow's repair times as separate clocks while scan_clk
  clocks both in shift mode.
- Clock-pin slew at the top: 71 pins over 60 ps at TT on routed leaf nets
  of the hint queue.
- Top IR drop: VDD 2.94%, VSS 3.94% and VDD_BANK 3.18% against the top's
  1.6%, the first two in the spine's rows next to the banks.
- Flat timing: insertion delay 590.9 ps and skew 82.3 ps at SS are within
  595 ps and 100 ps, but flat setup (-141.0 ps) and shift-mode hold
  (-1.7 ps) fail.
- The top has no recorded sign-off run yet, since none has passed.
