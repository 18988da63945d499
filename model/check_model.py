#!/usr/bin/env python3
# ==========================================================================
# check_model.py  --  hand-worked examples checked against the model
# ==========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mtf_refit_model import (LaneState, Track, curvature_bin, entry_opportunities, gain_address, predicted_chambers,
                             propagate, rank_order, refit_step, seed_state, select_stub, seven_best, stored_stub,
                             stub_word, table_word, track_word, vertex_fit, vertex_word)

failures = 0


def expect(name, got, wanted):
    global failures
    if got != wanted:
        failures += 1
        print(f"FAIL {name}: got {got!r}, expected {wanted!r}")
    else:
        print(f"ok   {name}")


def own_pair(low, high):
    return stored_stub(low) | (stored_stub(high) << 32) if high is not None else stored_stub(low)


# Seeds
# a neighbor seed starts 4096 further east, k = -3 * 16
expect("own seed state", seed_state(stored_stub(stub_word(100, -3, 5))), LaneState(100, -3, -48))
expect("neighbor seed state", seed_state(stored_stub(stub_word(100, -3, 5)), True), LaneState(4196, -3, -48))

# Ranking: quality first, then index, own indices 0 to 15 before neighbor 16 to 31
# own chamber 2 low (i = 4, q 9); neighbor chamber 0 low (i = 16, q 9) and high (i = 17, q 12);
# neighbor chamber 7 high (i = 31, q 12); own chamber 7 low (i = 14, q 3)
own_words = [0] * 8
neighbor_words = [0] * 8
own_words[2] = own_pair(stub_word(1100, 0, 9), None)
own_words[7] = own_pair(stub_word(3600, 0, 3), None)
neighbor_words[0] = own_pair(stub_word(10, 0, 9), stub_word(20, 0, 12))
neighbor_words[7] = stored_stub(stub_word(3700, 0, 12)) << 32
expect("rank order", [index for index, _, _ in rank_order(own_words, neighbor_words)], [17, 31, 4, 16, 14])
full = [own_pair(stub_word(0, 0, 7), stub_word(0, 0, 7))] * 8
expect("32 seeds of equal quality", [index for index, _, _ in rank_order(full, full)], list(range(32)))

# Issue window S + 52 to S + 76, lanes at offsets 0 and 2
# R = 0 gives p(E) = (E - 1) mod 4; strobe 1 opens 53 to 77, every odd cycle, lane 0 at p = 0
window = entry_opportunities(1, 0, (0, 2))
expect("window of 13 opportunities", (len(window), window[:3], window[-1]),
       (13, [(53, 0), (55, 1), (57, 0)], (77, 0)))
window = entry_opportunities(2, 0, (0, 2))
expect("window of 12 opportunities", (len(window), window[0], window[-1]), (12, (55, 1), (77, 0)))

# Propagation
# cxa*a = -740 >>> 8 = -3, cxk*k = 1776 >>> 8 = 6, so x1 = 1000 - 37 - 3 + 6
# cak*k = -7104 >>> 8 = -28, ckk*k = 2960 >>> 8 = 11
state = LaneState(x=1000, a=-37, k=-592)
coefficient = table_word(20, -3, 12, -5)
expect("propagation", propagate(state, coefficient), (966, -65, -581))

# Addresses
# k = -592 = 0xFDB0, so {~k[15], k[14:8]} = {0, 0x7D}
expect("curvature bin", curvature_bin(-592), 0x7D)
expect("gain address, h3 set", gain_address(LaneState(0, 0, -592, hits=0b100)), 0x80 | 15)
expect("chambers beyond the east border", predicted_chambers(LaneState(4000, 150, 0)), (7, 0))
expect("chambers west of the wedge", predicted_chambers(LaneState(100, -200, 0)), (0, 0))
expect("chambers far east", predicted_chambers(LaneState(8000, 1000, 0)), (7, 7))

# Selection with a tie
# rx = 960 - 966 = -6 and 972 - 966 = +6, so the lower candidate (j = 0) wins
own = own_pair(stub_word(960, -60, 3), stub_word(972, -70, 9))
neighbor = own_pair(stub_word(0, 0, 1), None)
expect("selection tie", select_stub(966, -65, own, neighbor, 10), (0, -6, 5))

# Selection of a neighbor stub: 2 + 4096 - 4090 = 8 beats 4080 - 4090 = -10
own = own_pair(stub_word(4080, 0, 0), None)
neighbor = own_pair(stub_word(2, 3, 0), None)
expect("selection of a neighbor stub", select_stub(4090, 0, own, neighbor, 10), (2, 8, 3))
expect("selection outside the window", select_stub(4090, 0, own, neighbor, 7), None)

# Update with saturation
# x1 = 4050, a1 = 50, k1 = 800, rx = -10, ra = 511 - 50 = 461
# a2 = 50 + (32767 * 461 >>> 8) = 50 + 59006, saturated to 32767
# k2 = 800 + (-32768 * -10 >>> 8) = 2080, x2 = 4050 - 10
state = LaneState(x=4000, a=50, k=800)
gain = table_word(256, 32767, -32768, 20)
own = own_pair(stub_word(4040, 511, 5), None)
new_state, chosen = refit_step(state, 1, 0, gain, own, 0)
expect("update with saturation", (new_state, chosen), (LaneState(4040, 32767, 2080, 0b100), 0))

# Step 4 has no stub candidates; its gains scale k1 for the beam-line correction
# x2 = 4050 + (256 * 800 >>> 8) = 4850
# a2 = 50 + (32767 * 800 >>> 8) = 102446, saturated to 32767
# k2 = 800 + (-32768 * 800 >>> 8) = -101600, saturated to -32768
new_state, chosen = refit_step(state, 4, 0, gain, own, 0)
expect("step 4 beam-line correction", (new_state, chosen), (LaneState(4850, 32767, -32768, 0), None))

# Division with truncation toward zero
# num = 7 * 256 = 1792, den = -5, 1792 / -5 = -358.4, so r = -358 (not -359)
# y = 100 + (-5 * -358 >>> 8) = 100 + 6
expect("division toward zero", vertex_fit(Track(0, 100, -5, 0), Track(0, 107, 0, 0)), (-358, 106, 0))

# num = -2560, den = -7, quotient 365.7 truncated to 365, y = 50 + (1095 >>> 8)
expect("division of two negatives", vertex_fit(Track(0, 50, 3, 0), Track(0, 40, 10, 0)), (365, 54, 0))

# num = 51200, den = 1, r saturated; y = 0 + (-1 * 32767 >>> 8) = -128
expect("division saturated", vertex_fit(Track(0, 0, -1, 0), Track(0, 200, -2, 0)), (32767, -128, 0))

# Parallel pair
expect("den = 0", vertex_fit(Track(0, -1234, 77, 0), Track(0, 900, 77, 0)), (0, -1234, 1))

# Seven best with ties of |d0|: the earlier track ranks higher
tracks = [Track(cycle, d0, 0, 0) for cycle, d0 in
          ((101, 50), (103, -300), (105, 300), (107, 20), (109, 400), (111, -50), (113, 10), (115, 299))]
expect("seven best", [track.cycle for track in seven_best(tracks)], [109, 103, 105, 115, 101, 111, 107])

# Word packing
# quality 15 and slot 9 give 0xF9, rank 21 = 0b10101 with {h3, h2, h1} = 0b101 gives 0xAD
expect("track word", track_word(LaneState(-2, -1, 0x0123, 0b101), 21, 9, 15), 0xF9AD_FFFF_0123_FFFE)
expect("track word, rank 0", track_word(LaneState(0, 0, 0, 0b010), 0, 0, 1), 0x1002_0000_0000_0000)
expect("vertex word", vertex_word(-358, 106, 2, 5, 3, 0, 17), 0x88EA_006A_FE9A)

if failures:
    print(f"{failures} check(s) failed")
    sys.exit(1)
print("all checks passed")
