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

![Final top, run top-9l](runs/top_final_9l.png)

**Status: not signed off at this commit.** The top of the current RTL
has not passed sign-off. Its ring command registers were mended after the
last signed-off layout: a snapshot no longer clears a `BIST_CTRL` start or
an `INJECT` arm written during the transfer that it answers, and an arm
written over one that the core may hold goes out after a command without
arm (specification, section 13). The bank's RTL is unchanged, and its
layout of this commit's flow passed its whole sign-off run under the
release bars in runs clean-15 and clean-16 (SIGNOFF PASS, 29 checks:
setup +2.8 ps at SS, hold +7.8 ps at FF, drop 0.62%, port skew 25.3 ps;
Clean-Build Runs, sections 16 and 17). The flow's placer runs its
mirroring step in a session of its own (Ancud-RPC Flow, section 1).

No top of this flow has been laid out to its end. Run clean-16 (`make
signoff` of commit 2b9a9c9, Clean-Build Runs, section 17) routed the top
with no violation and was in its eco stage when this was written: -54.8
ps (TNS -3,424.8 ps) at SS on the routed database, whose worst endpoints
are the column 3 select registers and copies, and -44.2 ps on the
extraction after the first round's steps. The last finished layout of the top of the current
RTL, run clean-13 (commit 7093cb1, Clean-Build Runs, section 14), read
-3.7 ps of setup at SS (6 of 9,415 endpoints) in its sign-off run and
failed flat timing on -1.3 ps of setup alone; no hand-off was built on
it. An outside `make signoff` run of commit 615f82e from a clean checkout
failed the top's `slack` on setup, -28.6 ps at SS from `m_axi_arready` to
`miss_ready[5]/D` (6 of 9,416 endpoints, 36.6 ps in all), and its
`record` on that figure against run top-9l's; both misses stand in
`signoff/pending` with the figures of that commit's layout. The layouts
of runs bank-10 and top-9l, on the RTL before the mend, passed whole
sign-off runs (`bank.11` and `top.9l2`, SIGNOFF PASS with 29 checks each)
and flat timing; the top's figures in the table below and the hand-off
are theirs.

Release 1.0 is not named.

## Targets and results

The targets are the specification's. Each figure names the run that made it.
The flow runs are recorded in `runs/` (`runs/runs.csv` and one record a run),
the testbench in the testbench datasheet, and the own checks in the checks
document. Run top-9l is run top-9k's eco database with the margin stage,
fill, final and GDS of commit dc8e7c9, run by make; run top-9k ran the eco
stage of commit 4527c55 by make on run top-9i's routed database. Run
top-9i ran the place, tree and global-route stages of commit c1f9807 on
run top-9g's databases before them, and its detailed route was begun by
make at commit b9940ff (run top-9g ran the flow of commit 294fabd to the
eco stage and the rest of commit 6adbd00; run top-9e ran the flow of
commit 4dde020). The record of these runs is Runs top-9: Closure of the
Top, and that of the runs before them Runs top-8: Closure of the Top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank, routed, SS 0.63 V 100 C | 0.9434 ns, no violation | setup +2.3 ps, hold +7.8 ps (FF) | bank-10, sign-off `bank.10` and `bank.rel1` (PASS) |
| Core clock, top, routed | no violation | setup +4.8 ps (func, SS), hold +2.5 ps at the least (shift, FF); every setup, hold, recovery and removal check met in both modes at SS, TT and FF (`slack` passes) | top-9l, sign-off `top.9l2` (PASS) and `top.9l` |
| Hit bandwidth, four ports on four banks | 64 B per cycle | 64.0 B per cycle over 1,000 cycles | testbench `+test=workload` on RTL |
| Hit latency | 9 cycles | at most 8 edges on every certain hit | all twelve testbench runs on RTL |
| Bank clock insertion (plan's split) | 190 ps of 595 ps | 198.1 ps mean at SS, 61.7 ps skew, routed | bank-10 |
| Insertion delay and skew, flat | 595 ps, 100 ps | 578.2 ps and 77.0 ps at SS, 406.5 ps and 51.6 ps at FF, on the final netlists and extractions of both levels; flat setup +2.7 ps at SS (-12.5 ps in run top-9i) and hold met in both modes at SS and FF (+4.0 ps at the least): `FLAT PASS` | top-9l with bank-10 (`make flat-timing` in run top-9l's checkout) |
| Clock-pin slew, top | 60 ps at TT | every clock pin within the limit at every corner in sign-off (`clocks` passes) | top-9l, sign-off `top.9l2` (PASS) and `top.9l` |
| Signal slew, top | 320 ps | no pin over at SS, TT and FF in either mode, worst 298.0 ps at SS (`electrical` passes every item; 12 pins over, worst 845.6 ps, in run top-9i) | top-9l, sign-off `top.9l2` (PASS) and `top.9l` |
| Cells, bank | about 21,000 (ceiling 42,000) | 20,821 synthesized, 28,870 placed | bank-10 |
| Cells, top | about 17,000 (ceiling 34,000) | 18,006 synthesized; 33,972 routed, 28 under the ceiling | top-9l (`make check-final`) |
| SLVT share | at most 32% | 18.7% bank, 11.8% top (both routed; 3,996 of 33,972 cells at the top), 17.8% over the design | bank-10, top-9l (`make check-final`) |
| Bank outline and utilization | near square, 53% start; die area at most 20,150 um2 | 152.0 x 132.5 um (1.15:1, 20,149.6 um2), 60.0% routed | bank-10 |
| Top outline | near 2.2:1, channels at most 10 um; die area at most 247,900 um2 | 708.1 x 350.1 um (2.02:1, 247,893.1 um2), 80 um spine | top-9e |
| Static IR drop, bank's share | 0.8% each rail | VDD_BANK 0.78%, VSS 0.69% | bank-10 |
| Power, bank | | 44.8 mW at the bank testbench's workload | bank-10 |
| Static IR drop, top's share | 1.6% each rail | VDD 0.44%, VSS 1.16%, VDD_BANK 1.38%, routed, in `top.9l` (`ir` passes); maps `runs/top9l_ir_vdd.png`, `runs/top9l_ir_vss.png`, `runs/top9l_ir_vdd_bank.png` (the last at the eight bank pins only), blue no drop to red 1.6% | top-9l, sign-off `top.9l2` (PASS) and `top.9l` |

Function, on RTL: the top-level testbench's twelve runs pass on both
levels, and the bank testbench's ten runs at the bank's own ports pass on
the bank. The reset runs now sweep each reset over every cycle of a ring
transfer and check every port from the reset's assertion (testbench
datasheet, section 7.7). They found that an INJECT arm written in the first
ring cycles after `ring_rst_n` could be cleared before its error was
written, which the RTL now fixes (specification, section 13). The `bist`
and `errors` runs write `BIST_CTRL` or `INJECT` a second time 1 to 6 ring
edges after the first write or after an injected write is answered, and
while an injection is armed or just dropped (testbench datasheet). On the
ring registers before commit 02af351 the `bist` run lost the second BIST
start and the `errors` run failed 118 checks; on the current RTL every run
passes (`signoff run --only lock,design,bench,coverage,mutants` on commit
931e949: bench 16 of 16). Line coverage
of the top is 99.9% and branch coverage 98.8%, of the bank 100% and 99.1%
(90% needed). The Murphi models pass all eight checks and reproduce each of
fifteen counterexamples, and the reference model's 110 tests and 4,948
SEC-DED vectors against the RTL pass. Mutants of the top: 28 of 30 and 16
of 20 in control logic (the same run). Mutants of the bank: 27 of 30 and 19 of 20, caught
by the bank testbench alone (run `bank.tb7`). The survivors and why no port
shows them are given in the testbench datasheet, section 12.

The own checks and flat timing on run clean-13's final top, of the
current RTL, are given above and in Clean-Build Runs, section 14; the
project's own gate-level runs of the testbench have not run on its
netlists. Gate level: the bank's synthesized and routed netlists pass the bank
testbench's runs from random and all-ones starts (20 of 20 in run bank.10),
and the top's synthesized and routed netlists of runs top-9e, top-9e2,
top-9g, top-9i and top-9l pass its twelve runs from the same starts (24 of
24 in `top.9e`, `top.9e2`, `top.9g`, `top.9i` and `top.9l`). Both routed netlists are
equivalent to their synthesized netlists and to the RTL. The own checks on
the final netlists of runs bank-10 and top-9l (scan shift through the
bank's 2 and the top's 20 chains, the four-state power cycle with every
bank output unknown while VDD_BANK is off, MBIST from the ring on all eight
banks, the SLVT share, cell counts and utilization) all pass (`make -k
check-final` on the final netlists of top-9l, as before on top-9e,
top-9e2, top-9g and top-9i). Each own check fails on its
bad input.

The RTL froze at commit b1d963f. The changes after the freeze, with their
reasons, are listed in the specification, section 13. Runs top-9e to
top-9l were built from the RTL with the first two `INJECT` changes; the
ring command register change of commit 02af351 is in run clean-10's top
alone.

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
its checks, the floorplan and scan target check and its bad bank and top
cases, and
`signoff run --early` on both levels. It ends with a line `N passed, N
failed`.

Other entry points:

| Command | What it does |
|---|---|
| `make model` | the Murphi models, outside CI |
| `make bank-gds`, `make top-gds` | the flow of one level to GDS (`bank-place`, `top-place` and the other stages too) |
| `make check-all`, `make check-final` | the own checks on the placed and on the final netlists; `check-final` also holds the routed top to its floorplan and scan targets |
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
reference model and its cases; the whole RTL at full size, with the ring
command registers mended; both testbenches, with every reset swept over a
ring transfer and every command register written again during a transfer;
the bank signed off from a clean checkout (run clean-15 on this flow,
runs clean-7 to clean-14 on the earlier mirroring step, release bars,
SIGNOFF PASS with 29 checks), with its views for
the top written one corner a session, as tables over the input transition
and with the SDC's derates in every setup and hold table; the power intent
with the clamps declared as PD_BANK's isolation (read by no installed tool
in full, see the power chapter); `make handoff` with stand-alone SDC,
manifest and checksums, built on runs bank-10 and top-9l; the floorplan and
scan target check on the top's final database in `make check-final` and
`make signoff` (on run clean-13's final database: 0 failed).
On the RTL before the ring register change, run top-9l passed the top's
whole sign-off run top.9l2 (SIGNOFF PASS with 29 checks), flat timing and
the own checks on the final netlists, recorded in `runs/signoff.csv`.

Open:

- The top of the current RTL is not signed off. Its two misses stand in
  `signoff/pending` with the figures of commit 615f82e's layout: setup at
  SS (-28.6 ps from `m_axi_arready` to `miss_ready[5]/D`, 6 of 9,416
  endpoints, in an outside `make signoff` run from a clean checkout) and
  the record of that figure against run top-9l's 4.75 ps. Run clean-16
  (Clean-Build Runs, section 17) lays out the top of this flow and was in
  its eco stage when this was written, at -44.2 ps after the first
  round's steps; its eco, margin, fill, final and GDS stages, own checks,
  flat timing, the top's sign-off run and hand-off have not run. The
  margin stage's trim of the eco's skew buffers (commit 101e20d) has not
  run on a top. The top's hand-off has not been built on a layout of the
  current RTL.
- Run clean-12's eco round on the same routed database read -199.4 ps
  once routed: a hold cell that its repair had read without wire drove a
  long one (Clean-Build Runs, section 14). Hold cells now go to their
  loads, and the eco runs two rounds.
- Repeatability across clones. In a second clone at a longer path, the
  bank's stages from placement to tree repair and the top's from placement
  to tree repair wrote equal databases; the global and detailed route and
  later databases differ in their bytes, while their placement,
  connectivity and guides, the bank's routed DEF, final DEF, netlist,
  extraction, GDS and views are equal but for dates (Clean-Build Runs,
  sections 16 and 17). The top's detailed route and later stages have not
  been compared across clones.
- Weaknesses, not misses: the top had 33,972 cells in run top-9l, 28 under
  its ceiling of 34,000, and 33,784 in run clean-13's final netlist; the bank has +2.8 ps of setup at sign-off; run
  top-9l's margins are thin (setup +4.8 ps at SS, +2.6 ps on the derated
  views, hold +2.5 ps at FF in shift mode, flat setup +2.7 ps). The
  derated views were compared with flat timing at the 150 tightest bank
  input pins in functional mode only (Runs top-9, section 27).
- Release 1.0 is not named.
