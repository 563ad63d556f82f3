# Reset and crossing check of the block RTL

`reset_crossings.py` elaborates a block's RTL with yosys (read_slang, then proc, flatten, memory_map and
opt_dff, so that enables and synchronous resets stand as flop pins) and checks the flattened netlist for two
faults that a zero-delay simulation cannot show. Cells that the RTL instantiates are read from Liberty as black
boxes. A black box whose Liberty cell has a memory group is a macro, one with `clock_gating_integrated_cell` is a
clock gate, and every other black box and every yosys cell is combinational from each input to each output.
Bitwise cells and multiplexers are traced bit by bit.

## 1 Rules

The two rules are given in Table 1.

| Rule | Sink | Fails when |
|---|---|---|
| 1 Glitch-free crossing | D of the first flop of each synchronizer | D comes through logic, or from a macro or clock gate, instead of from one flop output bit, a primary input or a constant |
| 2 Reset crossing | D, enable and synchronous reset of every flop, every non-clock input of a clock gate or macro | a flop with an asynchronous reset or set is in the sink's combinational fan-in, and the sink has no asynchronous reset whose sources contain all of that flop's |

A synchronizer is an instance whose name ends in `_sync`. Its first flop is the one whose D does not come from a
flop of the same instance. Buffers and inverters are allowed ahead of it, because a function of one bit cannot
glitch. First flops are not sinks of rule 2, since their job is to take an asynchronous change.

The reset sources of a flop are the primary inputs and flop outputs in the fan-in of its asynchronous reset and
set. The sources of a sink's reset also take in the sources of every flop in that fan-in that has an
asynchronous reset of its own. A reset synchronizer's output asserts with its pin, so a flop reset by that pin
may feed a flop reset by the synchronizer's output. A macro, a clock gate and a flop without asynchronous reset
have no reset sources, so every flop with an asynchronous reset in their fan-in is reported.

## 2 Scope

Flops without reset that are clocked in another domain and feed a sink, such as FIFO entries read under a
synchronized pointer, are clock-domain crossings. They are not checked here.

The check stops with an error on a cell type that it cannot classify, a black box without a Liberty cell, an
instantiated cell whose Liberty gives it an asynchronous clear or preset, a net with two drivers and any yosys
failure. A named net without driver, or a flop or macro input tied to x (the frontend's value for a variable
that nothing drives), is reported as a finding, because it leaves the cone incomplete.

## 3 Running

A known top takes its file lists and Liberty files from the table in the script, which follows the block's flow
configuration:

    tests/rtl/reset_crossings.py --top header_parser_small

Any other design is given by its files:

    tests/rtl/reset_crossings.py --top reset_data --source cdc_sync.sv --source reset_data.sv --liberty cells.lib

The report lists rule 2 sinks by register or instance, with the sinks of one generate loop taken together, and
names each reset by its sources. `--json FILE` writes the findings, and `--work DIR` keeps the yosys script, log
and netlist. The exit status is given in Table 2.

| Status | Meaning |
|---|---|
| 0 | no finding |
| 1 | findings, listed in the report |
| 2 | the check could not run, with the reason on standard error |

`test_reset_crossings.py` runs the hand-written cases of `tests/cases/unit/reset_crossings`, one for each rule
and kind of sink, and each of the six block tops, which must be clean.
