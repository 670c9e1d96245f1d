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

![Final top, run top-9i](runs/top_final_9i.png)

**Status: the bank is signed off, the top is not.** The bank passes its
whole sign-off run (run bank-10, `build/signoff/bank.10`), a rebuild from a
clean checkout repeats every figure (run bank-10r), and `signoff run
--release` passes on it (`build/signoff/bank.rel1`, SIGNOFF PASS with 29
checks). The best top is run top-9i: run top-9g's floorplan, pins and global placement, with
copies of the select registers of six banks after global placement, and an
eco round that clocks some registers one buffer later and splits the nets
that sizing leaves over the slew limit (Runs top-9: Closure of the Top,
sections 16, 19 and 21). Its sign-off run `top.9i` (every check but drc
and the RTL-only ones, which CI runs) meets setup, hold, recovery and
removal in both modes at SS, TT and FF (setup +0.7 ps at SS, hold +1.6 ps
at the least; its verdict is FAIL because slack's pending row, removed
since, had nothing left under it), passes 20 checks, and fails slew on 12
pins at every corner: the inputs of
the split buffers on two nets that an inverter drives along the spine to
all eight banks (845.6 ps at the worst). Flat, its insertion delay and
skew are within their limits (578.1 ps and 78.3 ps at SS) and setup misses
by 12.5 ps. Each miss is listed in `signoff/pending` with its figure, its
cause and the attempts made. The top's drc has no verdict on this layout.
`make signoff` from a clean checkout has not been run end to end.

## Targets and results

The targets are the specification's. Each figure names the run that made it.
The flow runs are recorded in `runs/` (`runs/runs.csv` and one record a run),
the testbench in the testbench datasheet, and the own checks in the checks
document. Run top-9i ran the place, tree and global-route stages of commit c1f9807
on run top-9g's databases before them; its detailed route was begun by
make at commit b9940ff, and the eco stage, fill, final and GDS ran by make
at commit 5f8bb25, whose changes from b9940ff are in the eco stage only (run top-9g ran the flow of
commit 294fabd to the eco stage and the rest of commit 6adbd00; run top-9e
ran the flow of commit 4dde020, and run top-9e2 is its eco database with
the threshold step of commit dcb23bc). The record of these runs
is Runs top-9: Closure of the Top, and that of the runs before them Runs
top-8: Closure of the Top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank, routed, SS 0.63 V 100 C | 0.9434 ns, no violation | setup +2.3 ps, hold +7.8 ps (FF) | bank-10, sign-off `bank.10` and `bank.rel1` (PASS) |
| Core clock, top, routed | no violation | setup +0.7 ps (func, SS; -12.5 ps in run top-9g), hold +1.6 ps at the least (shift, FF); every setup, hold, recovery and removal check met in both modes at SS, TT and FF (`slack` passes) | top-9i, sign-off `top.9i` |
| Hit bandwidth, four ports on four banks | 64 B per cycle | 64.0 B per cycle over 1,000 cycles | testbench `+test=workload` on RTL |
| Hit latency | 9 cycles | at most 8 edges on every certain hit | all twelve testbench runs on RTL |
| Bank clock insertion (plan's split) | 190 ps of 595 ps | 198.1 ps mean at SS, 61.7 ps skew, routed | bank-10 |
| Insertion delay and skew, flat | 595 ps, 100 ps | 578.1 ps and 78.3 ps at SS, 406.5 ps and 52.7 ps at FF, on the final netlists and extractions of both levels; flat setup -12.5 ps at SS (func; -32.2 ps in run top-9g); hold met in both modes at SS and FF (+2.2 ps at the least) | top-9i with bank-10 (`make flat-timing` in run top-9i's checkout) |
| Clock-pin slew, top | 60 ps at TT | every clock pin within the limit at every corner in sign-off (`clocks` passes) | top-9i, sign-off `top.9i` (and `top.9g`) |
| Signal slew, top | 320 ps | 12 pins over at SS, TT and FF, worst 845.6 ps, all inputs of split buffers on two nets that run along the spine to every bank (35 pins at SS, worst 380.5 ps, in run top-9g) | top-9i, sign-off `top.9i` |
| Cells, bank | about 21,000 (ceiling 42,000) | 20,821 synthesized, 28,870 placed | bank-10 |
| Cells, top | about 17,000 (ceiling 34,000) | 18,006 synthesized; 33,980 routed, 20 under the ceiling | top-9i (`make check-final`) |
| SLVT share | at most 32% | 18.7% bank, 9.4% top (both routed; 3,187 of 33,980 cells at the top), 17.5% over the design | bank-10, top-9i (`make check-final`) |
| Bank outline and utilization | near square, 53% start; die area at most 20,150 um2 | 152.0 x 132.5 um (1.15:1, 20,149.6 um2), 60.0% routed | bank-10 |
| Top outline | near 2.2:1, channels at most 10 um; die area at most 247,900 um2 | 708.1 x 350.1 um (2.02:1, 247,893.1 um2), 80 um spine | top-9e |
| Static IR drop, bank's share | 0.8% each rail | VDD_BANK 0.78%, VSS 0.69% | bank-10 |
| Power, bank | | 44.8 mW at the bank testbench's workload | bank-10 |
| Static IR drop, top's share | 1.6% each rail | VDD 0.39%, VSS 1.16%, VDD_BANK 1.38% on the new grid, routed, in `top.9e` and again in `top.9g` (`ir` passes); maps `runs/top9e_ir_vdd.png`, `runs/top9e_ir_vss.png`, `runs/top9e_ir_vdd_bank.png`, blue no drop to red 1.6% | top-9e, sign-off `top.9e` |

Function, on RTL: the top-level testbench's twelve runs pass on both
levels, and the bank testbench's ten runs at the bank's own ports pass on
the bank. The reset runs now sweep each reset over every cycle of a ring
transfer and check every port from the reset's assertion (testbench
datasheet, section 7.7). They found that an INJECT arm written in the first
ring cycles after `ring_rst_n` could be cleared before its error was
written, which the RTL now fixes (specification, section 13). Line coverage
of the top is 99.9% and branch coverage 98.8%, of the bank 100% and 99.1%
(90% needed). The Murphi models pass all eight checks and reproduce each of
fifteen counterexamples, and the reference model's 110 tests and 4,948
SEC-DED vectors against the RTL pass. Mutants of the top: 28 of 30 and 16
of 20 in control logic. Mutants of the bank: 27 of 30 and 19 of 20, caught
by the bank testbench alone (run `bank.tb7`). The survivors and why no port
shows them are given in the testbench datasheet, section 12.

Gate level: the bank's synthesized and routed netlists pass the bank
testbench's runs from random and all-ones starts (20 of 20 in run bank.10),
and the top's synthesized and routed netlists of runs top-9e, top-9e2,
top-9g and top-9i pass its twelve runs from the same starts (24 of 24 in
`top.9e`, `top.9e2`, `top.9g` and `top.9i`). Both routed netlists are
equivalent to their synthesized netlists and to the RTL. The own checks on
the final netlists of runs bank-10 and top-9i (scan shift through the
bank's 2 and the top's 20 chains, the four-state power cycle with every
bank output unknown while VDD_BANK is off, MBIST from the ring on all eight
banks, the SLVT share, cell counts and utilization) all pass (`make -k
check-final` on the final netlists of top-9i, as before on top-9e,
top-9e2 and top-9g). Each own check fails on its
bad input.

Run top-9e was built from the RTL with the INJECT arm fix. The RTL froze at
commit b1d963f; the two changes after the freeze, with their reasons, are
listed in the specification, section 13.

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
SEC-DED tables against the RTL, the merge of timing views at several input
slews on a good and a bad case, the bank flow through global placement with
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
reference model and its cases; the whole RTL at full size; both
testbenches, with every reset swept over a ring transfer; the bank signed
off (SIGNOFF PASS in runs bank-10 and bank-10r, and in its release run
`bank.rel1`), with its views for the top written one corner a session and
now as tables over the input transition; the power intent with the clamps
declared as PD_BANK's isolation (read by no installed tool in full, see the
power chapter); `make handoff` with stand-alone SDC, manifest and
checksums, tried on runs bank-10 and top-7c; the top routed to GDS on the
new supply grid with no router violation and run whole through sign-off
(runs top-9d, top-9e); the top's static IR drop on every rail within 1.6%
(runs top-9e and top-9g); every setup, hold, recovery and removal check
of the top in both modes at every corner (sign-off run top.9i); the flat
insertion delay and skew within their limits (runs top-9g and top-9i);
the own checks on the final netlists of both levels (runs top-9e,
top-9e2, top-9g and top-9i).

Open, each listed in `signoff/pending` with its figure and cause:

- Top slew: 12 pins over 320 ps at every corner in sign-off of run
  top-9i, the inputs of the eco round's split buffers on `fill_last` and
  `fill_stage[1]`, which an INVx13 at the spine's east end drives to one
  pin of each bank; the split gave each bank pin its own buffer half way to
  the driver, so the inverter's net still runs 243 um along the spine.
  Sizing, repeaters by repair_design and the median split were each tried
  (Runs top-9, sections 12, 19 and 21); a chain of repeaters along the
  spine for such nets is the change left.
- Flat setup: -12.5 ps at SS in run top-9i, from a select register into a
  tag macro's address in bank 7, a path that the hierarchical sign-off
  meets with the bank's view. The top's margins in sign-off are thin:
  setup +0.7 ps at SS and hold +1.6 ps at FF in shift mode.
- A weakness, not a miss: the top has 33,980 cells, 20 under its ceiling
  of 34,000, and a run that adds buffers can break the cell check.
- The top's drc check was stopped in sign-off run top.9e, had not ended
  when run top.9e2 was recorded, and was left out of runs top.9g and
  top.9i until the rest passes; the top has no drc verdict on its current layout.
- No whole run of the top has passed, so none is recorded in
  `runs/signoff.csv`, and release 1.0 is not named. `make signoff` has not
  been run end to end from a clean checkout (about 7.5 hours: the bank at
  four threads 1 h 40 min, the top about 4 hours, both sign-off runs).
