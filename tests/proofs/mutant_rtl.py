#!/usr/bin/env python3
# Copy of the RTL with one surviving mutant of the slice's mutant check written in

import argparse
import pathlib
import shutil
import sys

# Each mutant: file, then pairs of (text found exactly once, text put in its place).
# A mutant on one instance of a unit goes behind that instance's parameter or index.
MUTANTS = {
    # Interlink-up reader (r == UP): the compare with writer 0 stuck at 1, in
    # r_source_next only
    "1": ("lre_queue.sv", [(
        "        if (r_source[r] == 2'(w)) begin\n"
        "          r_source_words[r] = w_words[w];\n"
        "          r_source_next[r] = w_active[w]",
        "        if (r_source[r] == 2'(w)) begin\n"
        "          r_source_words[r] = w_words[w];\n"
        "        end\n"
        "        if (r_source[r] == 2'(w) || (r == UP && w == 0)) begin\n"
        "          r_source_next[r] = w_active[w]")]),

    # alloc_q without its reset
    "4": ("lre_q_pages.sv", [
        ("    if (!rst_n) begin\n      alloc_q <= 1'b0;\n", "    if (!rst_n) begin\n"),
        ("    end else begin\n      alloc_q <= alloc;\n",
         "    end else begin\n"),
        ("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      leave_q <= 1'b0;",
         "  always_ff @(posedge clk) begin\n    alloc_q <= alloc;\n  end\n\n"
         "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      leave_q <= 1'b0;")]),

    # Transmit B (t == 1): the stage 1 term of head_inflight stuck at 0
    "90": ("lre_queue.sv", [(
        "    assign head_inflight[t] = (p1_valid && p1_head && p1_reader == 2'(t))",
        "    assign head_inflight[t] = (p1_valid && p1_head && t != 1 && p1_reader == 2'(t))")]),

    # Transmit B: tag_second loaded in every cycle that is not a start or a wait
    "98": ("lre_tx.sv", [(
        "      insert_base <= index_step;\n"
        "    end\n"
        "  end\n",
        "      insert_base <= index_step;\n"
        "    end\n"
        "\n"
        "    if (PORT_B && !(fast_start || start) && !pending) begin\n"
        "      tag_second <= tag_second_step;\n"
        "    end\n"
        "  end\n")]),

    # Interlink-in writer (w == DOWN): share_two stuck at 0
    "102": ("lre_queue.sv", [(
        "        share_two[w] <= held[w] + 6'd2 <= share[w];",
        "        share_two[w] <= (held[w] + 6'd2 <= share[w]) && w != DOWN;")]),

    # Transmit A: seq loaded from entry 0 in every cycle without a fast start
    "109": ("lre_tx.sv", [(
        "      if (word_index == 9'd2) begin\n"
        "        vlan <= vlan_now;\n"
        "      end\n"
        "    end\n"
        "  end\n",
        "      if (word_index == 9'd2) begin\n"
        "        vlan <= vlan_now;\n"
        "      end\n"
        "    end\n"
        "\n"
        "    if (!PORT_B && !fast_start) begin\n"
        "      seq <= entry_seq[0];\n"
        "    end\n"
        "  end\n")]),

    # Caught by the slice bench, for the proofs' bad cases. Survivor 20 of
    # release 1.1 (case long_cut): bit 10 of the total at a frame's start stuck
    # at 0. Mutant 15 (run reset): loaded stuck at 0 in the slice's core_ready.
    "20": ("lre_il_up.sv", [(
        "  assign total_left_next = start ? (waiting_cut ? waiting_length - 11'd6 : waiting_length)",
        "  assign total_left_next = start ? ((waiting_cut ? waiting_length - 11'd6 : waiting_length) & 11'h3ff)")]),
    "15": ("lre_slice.sv", [(
        "  assign core_ready = engine_ready && loaded;",
        "  assign core_ready = engine_ready && 1'b0;")]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS, key=int))
    parser.add_argument("source", type=pathlib.Path, help="folder of the RTL")
    parser.add_argument("target", type=pathlib.Path, help="folder of the copy")
    args = parser.parse_args()

    args.target.mkdir(parents=True, exist_ok=True)
    for path in sorted(args.source.glob("*.sv")):
        shutil.copyfile(path, args.target / path.name)

    name, changes = MUTANTS[args.mutant]
    path = args.target / name
    text = path.read_text()
    for found, replacement in changes:
        count = text.count(found)
        if count != 1:
            sys.exit(f"mutant {args.mutant}: {count} matches in {name} for {found.splitlines()[0].strip()!r}")
        text = text.replace(found, replacement)
    path.write_text(text)
    print(f"mutant {args.mutant}: {name} changed in {args.target}")


if __name__ == "__main__":
    main()
