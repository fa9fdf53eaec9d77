import argparse
import pathlib
import sys

# MUTATIONS
# Each rewrites one exact piece of the aligner's read-tag register block.
ORIGINAL = """\
    if (!read_slot) begin
      tag_mask     <= read_mask;
      tag_cut      <= cut_next || stream_changed;
      tag_discard  <= !room;
      tag_position <= read_pointer[8:0];
    end
"""

# read_slot stuck at 0 in the enable of tag_discard alone: the register loads
# in every cycle, and the other tags keep their enable.
DISCARD_EVERY_CYCLE = """\
    if (!read_slot) begin
      tag_mask     <= read_mask;
      tag_cut      <= cut_next || stream_changed;
      tag_position <= read_pointer[8:0];
    end
    tag_discard  <= !room;
"""

# room taken without its inversion, so that a read with room is discarded
DISCARD_INVERTED = """\
    if (!read_slot) begin
      tag_mask     <= read_mask;
      tag_cut      <= cut_next || stream_changed;
      tag_discard  <= room;
      tag_position <= read_pointer[8:0];
    end
"""

# the cut tag stuck at 0, so that no read is marked as a cut
CUT_STUCK_AT_ZERO = """\
    if (!read_slot) begin
      tag_mask     <= read_mask;
      tag_cut      <= 1'b0;
      tag_discard  <= !room;
      tag_position <= read_pointer[8:0];
    end
"""

MUTATIONS = {
    "discard_every_cycle": DISCARD_EVERY_CYCLE,
    "discard_inverted": DISCARD_INVERTED,
    "cut_stuck_at_zero": CUT_STUCK_AT_ZERO,
}


def write_mutant(mutation, source, output):
    text = source.read_text()
    count = text.count(ORIGINAL)
    if count != 1:
        sys.exit(f"{source}: the read-tag block is found {count} times, not once")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text.replace(ORIGINAL, MUTATIONS[mutation]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    write_mutant(args.mutation, args.source, args.output)
    print(f"{args.output}: {args.mutation}")


if __name__ == "__main__":
    main()
