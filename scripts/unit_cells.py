#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

LEVELS = [
    ("zsr_lane", "lane", "``zsr_lane``"),
    ("zsr_stream", "stream unit", "``zsr_stream``"),
    ("zsr_top", "top (own)", "``zsr_top`` (own logic)"),
]

# as the flow's own count: standard cells only, flops by name
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")

FUNCTIONS = {
    "zsr_lane": "op register, done events",
    "zsr_lane_save": "staging write register, SRAM selects",
    "zsr_tb_reader": "tile-buffer read requests, read data register",
    "zsr_save_row_buffer": "rows of the two blocks in compression",
    "zsr_compressor": "plane, predictions, residuals, headers",
    "zsr_compress_width": "width class of each block",
    "zsr_packer": "pack items, residuals from the buffered rows",
    "zsr_pack_row": "depth fields of a row at their width",
    "zsr_pack_shifter": "row aligned behind the partial word",
    "zsr_pack_merge": "staging words",
    "zsr_save_sender": "quadrant descriptors, send order, save link",
    "zsr_staging_ram": "wrapper of one ``fakeram_256x128``",
    "zsr_lane_reload": "reload path wiring",
    "zsr_reload_fifo": "reload word FIFO, decoder window, credits",
    "zsr_reload_headers": "block headers, block sequence",
    "zsr_unpack": "funnel shift, depth and stencil fields",
    "zsr_rebuild": "plane, predictions, samples",
    "zsr_rebuild_adder": "24-bit adders of the rebuild",
    "zsr_tb_writer": "tile-buffer write register and skid",
    "zsr_stream": "command register, done events",
    "zsr_merge_buffer": "save link input, header places, word FIFO",
    "zsr_stream_save": "tile setup, pick queue, W beats and pops, B",
    "zsr_stream_w_slice": "three W places read in turn",
    "zsr_stream_slice (48 bits)": "two AW places read in turn",
    "zsr_stream_reload": "AR, R input, header beats, reorder control",
    "zsr_stream_slice (50 bits)": "two AR places read in turn",
    "zsr_distrib_lane": "gated word places, block headers, reload link",
    "zsr_interleave": "even interleave, one for each direction",
    "zsr_tile_words": "lane word counts from a header beat",
    "zsr_rob_ram": "four ``fakeregfile_128x64``",
    "zsr_stream_regs": "register read port",
    "zsr_top": "stream done register, port buffers",
    "zsr_interlock": "event registers, error bits",
    "zsr_slot_counter": "fragment counter of one slot",
    "zsr_cmd_queue": "save and reload queues, head registers",
    "zsr_sequencer": "hazard rules, saves and reloads in flight",
    "zsr_lane_stage": "op and done stages of one lane",
    "zsr_apb_slave": "APB3 slave on ``pclk``",
    "zsr_apb_core": "registers on ``clk``, crossing handshake",
    "zsr_event_counter": "save and reload done counters",
    "zsr_clock_gate": "clock gate wrapper",
    "zsr_sync2": "two-flop synchronizers",
    "zsr_reset_sync": "reset synchronizers and partition stages",
}


def count(cells):
    types = [cell["type"] for cell in cells.values()]
    standard = [name for name in types if STANDARD_CELL.search(name)]
    return len(standard), sum(1 for name in standard if FLOP.match(name))


def children_in_source(rtl):
    # module name -> instantiated module names, in source order
    order = {}
    for path in sorted(rtl.glob("*/*.v")):
        module = None
        for line in path.read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                order[module] = []
                continue
            found = re.match(r"\s*(zsr_\w+)\s*(#\s*\(|u_\w+\s*\()", line)
            if found and module and found.group(1) not in order[module]:
                order[module].append(found.group(1))
    common = {path.stem for path in (rtl / "common").glob("*.v")}
    return order, common


def base_name(module, name):
    return module["attributes"].get("hdlname", name).split()[-1]


def unit_rows(netlist, top, order, common):
    modules = netlist["modules"]

    # instances of each module in the level, parents before children
    instances = {top: 1}
    for name in topological(modules, top):
        for cell in modules[name]["cells"].values():
            if cell["type"] in modules:
                instances[cell["type"]] = instances.get(cell["type"], 0) + instances[name]

    # depth first in source order, with the common wrappers last
    visited = []
    wrappers = []

    def visit(name):
        if name in visited:
            return
        visited.append(name)
        sequence = order.get(base_name(modules[name], name), [])

        def position(child):
            child_base = base_name(modules[child], child)
            return (sequence.index(child_base) if child_base in sequence else len(sequence), child)

        children = {cell["type"] for cell in modules[name]["cells"].values() if cell["type"] in modules}
        for child in sorted(children, key=position):
            if base_name(modules[child], child) in common:
                if child not in wrappers:
                    wrappers.append(child)
            else:
                visit(child)

    visit(top)
    assert set(instances) == set(visited) | set(wrappers)

    # a module's variants share a row unless their widest ports differ
    groups = {}
    for name in visited + wrappers:
        module = modules[name]
        width = max((len(port["bits"]) for port in module["ports"].values()), default=0)
        groups.setdefault((base_name(module, name), width), []).append(name)
    widths = {}
    for base, width in groups:
        widths.setdefault(base, []).append(width)

    rows = []
    for (base, width), names in groups.items():
        label = f"``{base}``"
        key = base
        if len(widths[base]) > 1:
            label += f" ({width} bits)"
            key += f" ({width} bits)"
        number = cells = flops = 0
        for name in names:
            own_cells, own_flops = count(modules[name]["cells"])
            number += instances[name]
            cells += own_cells * instances[name]
            flops += own_flops * instances[name]
        rows.append((label, number, flops, cells, FUNCTIONS.get(key, "")))
    return rows


def topological(modules, top):
    done = []

    def visit(name):
        if name in done:
            return
        for cell in modules[name]["cells"].values():
            if cell["type"] in modules:
                visit(cell["type"])
        done.append(name)

    visit(top)
    return list(reversed(done))


def table(header, rows, widths):
    widths = [max(width, *(len(row[column]) for row in [header] + rows)) for column, width in enumerate(widths)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    out = Path(sys.argv[1])
    commit = (out / "commit.txt").read_text().strip()
    order, common = children_in_source(out / "rtl")
    totals = []
    blocks = []

    for level, name, title in LEVELS:
        flat = json.loads((out / level / "flat" / "cells.json").read_text())
        flat_cells, flat_flops = count(flat["modules"][level]["cells"])
        hierarchical = json.loads((out / level / "hier" / "cells.json").read_text())
        rows = unit_rows(hierarchical, level, order, common)
        row_flops = sum(row[2] for row in rows)
        row_cells = sum(row[3] for row in rows)
        excess = 100.0 * (row_cells - flat_cells) / flat_cells
        totals.append([name, f"{flat_flops:,}", f"{row_flops:,}", f"{flat_cells:,}", f"{row_cells:,} ({excess:+.1f}%)"])

        lines = [[label, str(number), f"{flops:,}", f"{cells:,}", function] for label, number, flops, cells, function in rows]
        lines.append(["total", "", f"{row_flops:,}", f"{row_cells:,}", ""])
        blocks.append(table([title, "instances", "flops", "cells", "function"], lines, [32, 9, 6, 6, 45]))

    print(f"commit {commit}")
    print()
    print(table(["level", "flops, flat", "flops, rows", "cells, flat", "cells, rows"], totals, [11, 12, 12, 15, 18]))
    for block in blocks:
        print()
        print(block)


if __name__ == "__main__":
    main()
