#!/usr/bin/env python3
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def never_reset(register, reset_line, load_line, clock, load):
    # The mutant check ties the register's reset pin inactive, so it still
    # loads on every clock edge during reset. A register merely left out of
    # the reset branch would hold instead, hence the plain flop.
    return [
        (reset_line + "\n", ""),
        (load_line + "\n", ""),
        ("\nendmodule", f"\n  always_ff @(posedge {clock}) {register} <= {load};\n\nendmodule"),
    ]


def use_copy(module, instance_text):
    return [(instance_text, instance_text.replace(module, module + "_mutant", 1))]


# MUTANTS
# The five survivors, and mutant 20 of release 2.0's draw (fb_valid without
# its reset), which the top's bench catches, to show that the lockstep run
# finds a lost reset. Every module on
# the path from the top down to the change is copied with _mutant added to
# its name, so the copy runs beside the unmutated top and only the named
# instance takes the changed module.
MUTANTS = {
    0: {
        "change": "rtl/readout_framer.sv:72 'port_open && position == 4'd0' stuck at 0 in discard_drain",
        "files": [
            ("rtl/readout_framer.sv", [
                ("assign discard_drain = port_open && position == 4'd0 && !response_valid",
                 "assign discard_drain = 1'b0 && !response_valid"),
            ]),
            ("rtl/skua_ldm.sv", use_copy("readout_framer", "  readout_framer u_readout_framer (")),
        ],
    },
    6: {
        "change": "rtl/skua_lane.sv:137 u_lane1.bin_delay is never reset",
        "files": [
            ("rtl/skua_lane.sv", never_reset(
                "bin_delay",
                "      bin_delay       <= '0;",
                "      bin_delay       <= {bin_delay[3:0], bin_3};",
                "clk_core", "{bin_delay[3:0], bin_3}")),
            ("rtl/skua_ldm.sv", use_copy("skua_lane", "  skua_lane u_lane1 (")),
        ],
    },
    8: {
        "change": "rtl/lane_counters.sv:20 u_lane1.u_lane_counters.offered_2 is never reset",
        "files": [
            ("rtl/lane_counters.sv", never_reset(
                "offered_2",
                "      offered_2 <= 1'b0;",
                "      offered_2 <= offered_1;",
                "clk_core", "offered_1")),
            ("rtl/skua_lane.sv", use_copy("lane_counters", "  lane_counters u_lane_counters (")),
            ("rtl/skua_ldm.sv", use_copy("skua_lane", "  skua_lane u_lane1 (")),
        ],
    },
    16: {
        "change": "rtl/sync_2ff.sv:13 u_response_fifo.u_write_pointer_sync.q is never reset",
        "files": [
            ("rtl/sync_2ff.sv", never_reset(
                "q",
                "      q <= '0;",
                "      q <= first_stage;",
                "clk", "first_stage")),
            ("rtl/async_fifo.sv", use_copy(
                "sync_2ff", "  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1)) u_write_pointer_sync (")),
            ("rtl/skua_ldm.sv", use_copy(
                "async_fifo",
                "  async_fifo #(\n    .WIDTH      (48),\n    .DEPTH_LOG2 (2)\n  ) u_response_fifo (")),
        ],
    },
    31: {
        "change": "rtl/skua_lane.sv:259 u_lane2.rd_sum is never reset",
        "files": [
            ("rtl/skua_lane.sv", never_reset(
                "rd_sum",
                "      rd_sum     <= '0;",
                "      rd_sum     <= bank_rd_sum;",
                "clk_core", "bank_rd_sum")),
            ("rtl/skua_ldm.sv", use_copy("skua_lane", "  skua_lane u_lane2 (")),
        ],
    },
    20: {
        "change": "rtl/stream_out.sv:19 u_stream_out.fb_valid is never reset",
        "files": [
            ("rtl/stream_out.sv", never_reset(
                "fb_valid",
                "      fb_valid <= 1'b0;",
                "      fb_valid <= valid;",
                "clk_core", "valid")),
            ("rtl/skua_ldm.sv", use_copy("stream_out", "  stream_out u_stream_out (")),
        ],
    },
}


def apply(path, edits):
    text = (ROOT / path).read_text()
    module = pathlib.Path(path).stem
    for old, new in [(f"\nmodule {module} ", f"\nmodule {module}_mutant ")] + edits:
        found = text.count(old)
        if found != 1:
            raise ValueError(f"{path}: {old.strip()!r} found {found} times, expected exactly once")
        text = text.replace(old, new)
    return f"// {path} as changed for the mutant\n" + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("output")
    args = parser.parse_args()

    mutant = MUTANTS[args.mutant]
    try:
        parts = [apply(path, edits) for path, edits in mutant["files"]]
    except (OSError, ValueError) as error:
        print(f"FAIL survivors: mutant {args.mutant}: {error}")
        return 1

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(parts))
    print(f"mutant {args.mutant}: {mutant['change']}, {len(parts)} modules in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
