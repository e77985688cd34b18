"""Plant one deliberate test bug in the built RTL copy of a stepping."""

import sys
from pathlib import Path

# Each fault replaces one line of the patched RTL in the copy of the
# stepping that its name begins with (build/b0/rtl, build/b1/rtl,
# build/c1/rtl or build/d0/rtl), or of the stepping given after the name
# (c0 takes the B1 faults, d0 the C1 ones)
FAULTS = {
    "b0_repeat_ignores_valid": (
        "llrb_header_decoder.sv",
        "assign repeated = last_selective_valid & header_seq == last_selective_seq;",
        "assign repeated = header_seq == last_selective_seq;",
    ),
    "b0_repeat_counted_dropped": (
        "llrb_header_decoder.sv",
        "drop_q            <= is_selective & ~held_sent;",
        "drop_q            <= is_selective & (~held_sent | repeated);",
    ),
    "b0_sticky_cleared_by_any_write": (
        "llrb_csr.sv",
        "(status_q & ~({6{status_write_q}} & write_data_q[5:0]))",
        "(status_q & ~({6{status_write_q}} & {1'b1, write_data_q[4:0]}))",
    ),
    "b0_sticky_wrong_event": (
        "llrb_csr.sv",
        "status_q <= {count_event_q[6], status_event_q}",
        "status_q <= {count_event_q[5], status_event_q}",
    ),
    "b1_expiry_held_by_stale": (
        "llrb_scheduler.sv",
        "& sent_last_q != ack_q & ~decoded_free & ~decoded_nak;",
        "& sent_last_q != ack_q & ~decoded_free & ~decoded_nak & ~decoded_stale;",
    ),
    "b1_expiry_beside_nak": (
        "llrb_scheduler.sv",
        "& sent_last_q != ack_q & ~decoded_free & ~decoded_nak;",
        "& sent_last_q != ack_q & ~decoded_free;",
    ),
    "b1_expiry_beside_free": (
        "llrb_scheduler.sv",
        "& sent_last_q != ack_q & ~decoded_free & ~decoded_nak;",
        "& sent_last_q != ack_q & ~decoded_nak;",
    ),
    "c1_timer_wraps": (
        "llrb_scheduler.sv",
        "& ~timer_full_q & timer_q != 16'hFFFF) begin",
        "& ~timer_full_q) begin",
    ),
    "c1_timer_counts_below_limit": (
        "llrb_scheduler.sv",
        "& ~timer_full_q & timer_q != 16'hFFFF) begin",
        "& timer_q < replay_timeout) begin",
    ),
    "c1_sequence_select_from_last": (
        "llrb_ingress.sv",
        "assign push_seq    = payload_last_q ? open_seq_q : next_q;",
        "assign push_seq    = last_q ? open_seq_q : next_q;",
    ),
    "c1_open_seq_on_every_beat0": (
        "llrb_ingress.sv",
        "    if (data0) begin\n      open_seq_q <= next_q;",
        "    if (accept0) begin\n      open_seq_q <= next_q;",
    ),
    "c1_select_every_cycle": (
        "llrb_ingress.sv",
        "    if (payload_enable) begin\n      payload_last_q <= arb_last;",
        "    if (~stall) begin\n      payload_last_q <= arb_last;",
    ),
    "d0_pass_end_at_sent": (
        "llrb_scheduler.sv",
        "        limit_q <= launch_q;",
        "        limit_q <= sent_next_q;",
    ),
    "d0_nothing_to_replay_at_sent": (
        "llrb_scheduler.sv",
        "assign start_live    = start_pointer != launch_q;",
        "assign start_live    = start_pointer != sent_next_q;",
    ),
    "d0_waiting_beat_uncounted": (
        "llrb_ingress.sv",
        "assign next_seq         = next_q + {9'd0, data0_waiting_q};",
        "assign next_seq         = next_q;",
    ),
    "d0_waiting_beat_not_held": (
        "llrb_ingress.sv",
        "assign held_count       = held_q[8:0] + {8'd0, data0_waiting_q};",
        "assign held_count       = held_q[8:0];",
    ),
}

name = sys.argv[1]
stepping = sys.argv[2] if len(sys.argv) > 2 else name.split("_")[0]
if name not in FAULTS:
    sys.exit(f"plant: no fault {name}; known: {', '.join(FAULTS)}")
file_name, old, new = FAULTS[name]

# Work on the relative path, so that a copy of the project changes its own build
path = Path("build") / stepping / "rtl" / file_name
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"plant: {path} holds '{old}' {text.count(old)} times, not once")
path.write_text(text.replace(old, new))
print(f"plant: {name}: {path}: '{old}' -> '{new}'")
