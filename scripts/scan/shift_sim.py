#!/usr/bin/env python3
"""Scan shift simulation (Icarus) of the stitched slice netlist, or of the top with its slices."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_description import Trace, phase_of, slice_index  # noqa: E402

MODEL_FILES = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def fail(message):
    print(f"scan shift simulation: FAIL ({message})")
    sys.exit(1)


def run(command, log, environment=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
    return result.returncode


def trace_database(database, work, name, threads):
    if not os.path.isfile(database):
        fail(f"missing database {database}")
    trace_file = os.path.join(work, f"trace_{name}.txt")
    netlist = os.path.join(work, f"{name}.v")
    environment = dict(os.environ, DATABASE=database, TRACE=trace_file, NETLIST=netlist)
    status = run(["openroad", "-exit", "-no_init", "-threads", str(threads), "scripts/scan/chain_trace.tcl"],
                 trace_file + ".log", environment)
    if status != 0 or not os.path.isfile(netlist):
        fail(f"tracing {database}, see {trace_file}.log")
    return Trace(trace_file), netlist


def cell_models(work):
    """Run-time copies of the kit's RVT models, renamed for the L and SL cells. The timing part of
    each module is cut (its check gates only slow the simulation down, and the delayed copies of
    the inputs become the inputs), and every flop output gets 10 ps, so that flops behind clock
    buffers and gates never see a neighbour's new value in the same time step."""
    cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    paths = []
    for file_name in MODEL_FILES:
        source = os.path.join(cells, file_name)
        if not os.path.isfile(source):
            fail(f"missing cell model {source}")
        text = open(source).read()
        text = re.sub(r"\t// Timing\n.*?(?=endmodule)", "", text, flags=re.S)
        text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
        text = re.sub(r"\n\twire (D|CLK|SE|SI|ENA|RESETN|SETN)(, (D|CLK|SE|SI|ENA|RESETN|SETN))*;", "", text)
        text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
        for threshold in ("R", "L", "SL"):
            path = os.path.join(work, "cells", file_name.replace("_RVT_", f"_{threshold}VT_"))
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as copy:
                copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            paths.append(path)
    return paths


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


def write_include(path, chains, rams, phases=None, slices=()):
    flops = sum(len(flops) for _, flops, _ in chains)
    with open(path, "w") as out:
        out.write("initial begin\n")
        offset = 0
        for index, (bit, flops_of_chain, inverting) in enumerate(chains):
            out.write(f"  chain_bit[{index}] = {bit};\n")
            out.write(f"  chain_length[{index}] = {len(flops_of_chain)};\n")
            out.write(f"  chain_inverting[{index}] = {inverting};\n")
            out.write(f"  chain_offset[{index}] = {offset};\n")
            if phases is not None:
                out.write(f"  chain_phase[{index}] = {phases[index]};\n")
            for position, (_, inversion) in enumerate(flops_of_chain):
                out.write(f"  flop_inversion[{offset + position}] = {inversion};\n")
                out.write(f"  flop_chain[{offset + position}] = {index};\n")
            offset += len(flops_of_chain)
        out.write("end\n")
        offset = 0
        for _, flops_of_chain, _ in chains:
            for path_of_flop, _ in flops_of_chain:
                out.write(f"always @(posedge dut.{path_of_flop}.CLK) "
                          f"note_edge({offset}, dut.{path_of_flop}.D, dut.{path_of_flop}.SE);\n")
                offset += 1
        out.write("task automatic read_state();\n")
        offset = 0
        for _, flops_of_chain, _ in chains:
            for path_of_flop, _ in flops_of_chain:
                out.write(f"  state[{offset}] = ~dut.{path_of_flop}.QN;\n")
                offset += 1
        out.write("endtask\n")
        for index, path_of_ram in enumerate(rams):
            out.write(f"assign ram_ce[{index}] = dut.{path_of_ram}.ce_in;\n")
            out.write(f"assign ram_we[{index}] = dut.{path_of_ram}.we_in;\n")
        for index, path_of_slice in enumerate(slices):
            out.write(f"assign slice_clk[{index}] = dut.{path_of_slice}.clk;\n")
        out.write("task automatic fill_rams();\n")
        for path_of_ram in rams:
            out.write(f"  for (int a = 0; a < 256; a++) dut.{path_of_ram}.mem[a] = "
                      "{random_word(), random_word(), random_word(), random_word()};\n")
            out.write(f"  dut.{path_of_ram}.rd_out = {{random_word(), random_word(), random_word(), random_word()}};\n")
        out.write("endtask\n")
    return flops


def slice_chains(trace, prefix=""):
    chains = []
    for bit in sorted(trace.chains):
        chain = trace.chains[bit]
        if chain["out"] != f"scan_out[{bit}]":
            fail(f"slice chain {bit} ends at {chain['out']}")
        flops = [(prefix + verilog_name(name), parity) for _, name, parity in trace.elements[bit]]
        chains.append((bit, flops, chain["tail"]))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--slice-db", default="build/zfe_slice/placed.odb")
    parser.add_argument("--top-db", default="build/zfe_top/placed.odb")
    parser.add_argument("--slice-netlist", help="simulate this netlist in place of the one written from --slice-db")
    parser.add_argument("--work", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--captures", type=int, default=4)
    arguments = parser.parse_args()
    work = arguments.work or f"build/scan/shift_{arguments.level}"
    os.makedirs(work, exist_ok=True)
    for tool in ("openroad", "iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"{tool} not found")

    models = cell_models(work)
    slice_trace, slice_netlist = trace_database(arguments.slice_db, work, "zfe_slice", arguments.threads)
    slice_rams = [name for name, value in slice_trace.blocks.items() if value[0].startswith("fakeram")]
    if arguments.slice_netlist:
        if not os.path.isfile(arguments.slice_netlist):
            fail(f"missing netlist {arguments.slice_netlist}")
        slice_netlist = arguments.slice_netlist
    netlists = [slice_netlist]
    defines = []

    if arguments.level == "slice":
        chains = slice_chains(slice_trace)
        rams = [verilog_name(name) for name in slice_rams]
        testbench = "tests/scan/slice_shift_tb.sv"
        top_module = "slice_shift_tb"
        flops = write_include(os.path.join(work, "chains.svh"), chains, rams)
        with open(slice_netlist) as handle:
            ports = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", handle.read())
        if not ports:
            fail(f"no scan_in port in {slice_netlist}")
        if int(ports.group(1)) + 1 != len(chains):
            fail(f"{len(chains)} chains traced, but the slice has {int(ports.group(1)) + 1} scan_in bits")
        defines = [f"-DCHAINS={len(chains)}"]
    else:
        top_trace, top_netlist = trace_database(arguments.top_db, work, "zfe_top", arguments.threads)
        netlists.append(top_netlist)
        slices = {name: value for name, value in top_trace.blocks.items() if value[0] == "zfe_slice"}
        num_slices = len(slices)
        inner = {bit: chain for bit, chain in enumerate(slice_chains(slice_trace))}
        chains = []
        phases = []
        for bit in sorted(top_trace.chains):
            chain = top_trace.chains[bit]
            if chain["out"] != f"scan_out[{bit}]":
                fail(f"chain from scan_in[{bit}] ends at {chain['out']}")
            flops = []
            parity = 0
            phase = 0
            for element in top_trace.elements[bit]:
                if element[0] == "block":
                    (instance, slice_bit), entry = element[1], element[2]
                    prefix = verilog_name(instance) + "."
                    _, inner_flops, inner_tail = inner[slice_bit]
                    flops += [(prefix + name, (parity + entry + inversion) % 2)
                              for name, inversion in inner_flops]
                    parity = (parity + entry + inner_tail) % 2
                    phase = phase_of(slices[instance][1], slices[instance][2])
                    if phase is None:
                        fail(f"{instance} has no shift phase")
                else:
                    flops.append((verilog_name(element[1]), (parity + element[2]) % 2))
            chains.append((bit, flops, (parity + chain["tail"]) % 2))
            phases.append(phase)
        rams = [verilog_name(instance) + "." + verilog_name(ram)
                for instance in sorted(slices, key=slice_index) for ram in slice_rams]
        testbench = "tests/scan/top_shift_tb.sv"
        top_module = "top_shift_tb"
        slice_paths = [verilog_name(instance) for instance in sorted(slices, key=slice_index)]
        flops = write_include(os.path.join(work, "chains.svh"), chains, rams, phases, slice_paths)
        defines = [f"-DNUM_SLICES={num_slices}", f"-DCHAINS={len(chains)}"]

    # Compile and run
    command = ["iverilog", "-g2012", "-o", os.path.join(work, "sim.vvp"), "-I", work,
               f"-DFLOPS={flops}", f"-DRAMS={len(rams)}", f"-DSEED={arguments.seed}",
               f"-DCAPTURES={arguments.captures}", *defines,
               "-s", top_module, testbench, *netlists, "tb/fakeram_256x128.sv", *models]
    if run(command, os.path.join(work, "compile.log")) != 0:
        fail(f"iverilog, see {work}/compile.log")
    status = run(["vvp", "-n", os.path.join(work, "sim.vvp")], os.path.join(work, "sim.log"))
    log = open(os.path.join(work, "sim.log")).read().splitlines()
    for line in log:
        if re.match(r"(ERROR|flush: \d+ strobes|capture|phase|test|SHIFT)", line):
            print(line)
    if status != 0 or "SHIFT PASS" not in log:
        fail(f"see {work}/sim.log")
    print(f"scan shift simulation: PASS ({arguments.level}, {len(chains)} chains, {flops} flops)")


if __name__ == "__main__":
    main()
