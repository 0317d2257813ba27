#!/usr/bin/env python3
"""Writes a copy of the RTL with one fault planted in the ring node, for the node checker's own test.

The ring-reset window of the node checker judges the two words that leave in the first two ring cycles after
ring_rst_n is sampled low as at any other time, and from the third cycle requires an idle output. Each fault
below breaks one of those rules only around a ring reset, and the testbench's resets case must fail on it with
the checker's message, which --message prints. The fault 'none' is the unchanged copy, on which that test must
itself fail.
"""
import argparse
import os
import shutil
import sys

# fault: (message of the checker that must appear, [(file, text, replacement), ...])
FAULTS = {
    # the output stage takes the ring reset one ring cycle late, so the word behind the two of the window
    # still leaves in the third cycle
    "valid_in_reset": (
        "ring_out_valid high during a ring reset",
        [
            ("trg_ring_node.sv",
             "  logic [31:0] held_header;\n",
             "  logic [31:0] held_header;\n  logic        output_reset;\n\n"
             "  always_ff @(posedge ring_clk) output_reset <= ring_reset;\n"),
            ("trg_ring_node.sv",
             "  always_ff @(posedge ring_clk) begin\n    if (ring_reset) begin\n      ring_out_valid <= 1'b0;\n",
             "  always_ff @(posedge ring_clk) begin\n    if (output_reset) begin\n      ring_out_valid <= 1'b0;\n"),
        ],
    ),
    # the node sees the pin low one ring cycle before its synchronized reset and sends a response header in
    # the second cycle of the window, although it holds no request
    "response_in_window": (
        "unexpected word 1",
        [
            ("trg.sv",
             "    .ring_reset(ring_reset),\n    .core_clk(core_clk),\n",
             "    .ring_reset(ring_reset),\n    .ring_pin_n(ring_rst_n),\n    .core_clk(core_clk),\n"),
            ("trg_ring_node.sv",
             "  input  logic        ring_reset,\n",
             "  input  logic        ring_reset,\n  input  logic        ring_pin_n,\n"),
            ("trg_ring_node.sv",
             "  logic [31:0] held_header;\n",
             "  logic [31:0] held_header;\n  logic        pin_sampled_n;\n\n"
             "  always_ff @(posedge ring_clk) pin_sampled_n <= ring_pin_n;\n"),
            ("trg_ring_node.sv",
             "    end else if (send_now) begin\n",
             "    end else if (send_now || (!pin_sampled_n && !ring_reset && hold_state == FREE)) begin\n"),
        ],
    ),
    "none": ("", []),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--rtl", help="folder of the RTL to copy")
    parser.add_argument("--output", help="folder of the copy, emptied first")
    parser.add_argument("--message", action="store_true", help="print the checker's message that the fault must raise")
    arguments = parser.parse_args()
    message, edits = FAULTS[arguments.fault]
    if arguments.message:
        print(message)
        return 0
    if not arguments.rtl or not arguments.output:
        parser.error("--rtl and --output are needed to write a copy")
    if os.path.lexists(arguments.output):
        shutil.rmtree(arguments.output)
    shutil.copytree(arguments.rtl, arguments.output)
    for name, text, replacement in edits:
        path = os.path.join(arguments.output, name)
        with open(path) as handle:
            source = handle.read()
        if source.count(text) != 1:
            print(f"faulty_node: {name} holds the text to replace {source.count(text)} times, not once", file=sys.stderr)
            return 1
        with open(path, "w") as handle:
            handle.write(source.replace(text, replacement))
    print(f"faulty_node: {arguments.fault}: {len(edits)} edits in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
