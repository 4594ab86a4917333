#!/usr/bin/env python3
# ============================================================================
# occupancy.py  Echo buffer occupancy under the compressor visit rule
# ============================================================================

import argparse
import sys

BANDS = 8
BLOCK_SAMPLES = 32
BUFFER_DEPTH = 512
MAX_VISIT_BLOCKS = 4

# Cycles from a frame's last input sample to the write of its subband 0
# sample, and from a start of line to the descriptor pop. Both are nominal.
# Changing either from 8 to 40 cycles moves no peak, because the compressor
# waits for the same writes.
CHANNEL_LATENCY = 16
POP_LATENCY = 2

LINE_LENGTHS = range(256, 12288 + 1, 256)
TAPS_VALUES = (4, 8, 12, 16, 20)
MIN_LINES = 3
MIN_CYCLES = 200000


def idle_gap(length, duty_percent):
    return round(length * (100 - duty_percent) / duty_percent)


def write_time(line_start, sample, band):
    return line_start + 8 * sample + 7 + CHANNEL_LATENCY + band


def block_ready(line_start, block, band):
    return write_time(line_start, BLOCK_SAMPLES * block + BLOCK_SAMPLES - 1, band) + 1


def written(line_starts, subband_length, band, time):
    total = 0
    for start in line_starts:
        first = write_time(start, 0, band)
        if time <= first:
            break
        total += min(subband_length, (time - 1 - first) // 8 + 1)
    return total


def simulate(length, taps, duty_percent=60, extra_cycles=0):
    period = length + idle_gap(length, duty_percent)
    lines = max(MIN_LINES, -(-MIN_CYCLES // period))
    subband_length = length // BANDS
    blocks = subband_length // BLOCK_SAMPLES
    line_starts = [k * period for k in range(lines)]

    read = [0] * BANDS
    peak = 0
    peak_at_visit_end = 0
    latencies = []
    cleared = True
    time = 0

    for index, start in enumerate(line_starts):
        # line start: descriptor pop and first coefficient load
        time = max(time, start + POP_LATENCY) + taps // 2 + 4
        done = [0] * BANDS

        while any(count < blocks for count in done):
            for band in range(BANDS):
                if done[band] == blocks:
                    continue

                # wait for one whole block, then take up to four
                time = max(time, block_ready(start, done[band], band))
                visit = 0
                while (visit < MAX_VISIT_BLOCKS and done[band] + visit < blocks
                       and block_ready(start, done[band] + visit, band) <= time):
                    visit += 1

                # A first visit clears the sample line in one cycle, a later
                # one re-reads TAPS - 1 samples of history.
                if done[band] == 0:
                    first_read = time + 1
                    end = time + BLOCK_SAMPLES * visit + 3 + extra_cycles
                else:
                    first_read = time + taps - 1
                    end = time + BLOCK_SAMPLES * visit + taps + 2 + extra_cycles

                history = taps - 1
                peak = max(peak, written(line_starts, subband_length, band, first_read) - read[band] + history)
                peak_at_visit_end = max(peak_at_visit_end,
                                        written(line_starts, subband_length, band, end) - read[band] + history)

                read[band] += BLOCK_SAMPLES * visit
                done[band] += visit
                time = end

        latencies.append(time - (start + length))
        if index + 1 < len(line_starts) and time > block_ready(line_starts[index + 1], 0, 0):
            cleared = False

    return {
        "length": length,
        "taps": taps,
        "lines": lines,
        "peak": peak,
        "peak_at_visit_end": peak_at_visit_end,
        "latency_first": latencies[0],
        "latency_last": latencies[-1],
        "cleared": cleared,
    }


def main():
    parser = argparse.ArgumentParser(description="echo buffer occupancy for back-to-back lines")
    parser.add_argument("--taps", type=int, nargs="+", default=list(TAPS_VALUES))
    parser.add_argument("--duty", type=int, default=60, help="input duty in percent")
    parser.add_argument("--extra-cycles", type=int, default=0, help="cycles added to every visit")
    parser.add_argument("--worst-only", action="store_true")
    arguments = parser.parse_args()

    results = [simulate(length, taps, arguments.duty, arguments.extra_cycles)
               for taps in arguments.taps for length in LINE_LENGTHS]

    if not arguments.worst_only:
        print(f"{'LINE_LEN':>8} {'TAPS':>4} {'lines':>5} {'peak':>5} {'visit end':>9} "
              f"{'latency':>15} {'cleared':>7}")
        for result in results:
            latency = f"{result['latency_first']} to {result['latency_last']}"
            print(f"{result['length']:>8} {result['taps']:>4} {result['lines']:>5} {result['peak']:>5} "
                  f"{result['peak_at_visit_end']:>9} {latency:>15} {'yes' if result['cleared'] else 'no':>7}")
        print()

    failures = 0
    print(f"{'TAPS':>4} {'worst peak':>10} {'at LINE_LEN':>11} {'visit end':>9} {'all cleared':>11}")
    for taps in arguments.taps:
        rows = [result for result in results if result["taps"] == taps]
        worst = max(rows, key=lambda result: result["peak"])
        worst_end = max(result["peak_at_visit_end"] for result in rows)
        all_cleared = all(result["cleared"] for result in rows)
        print(f"{taps:>4} {worst['peak']:>10} {worst['length']:>11} {worst_end:>9} "
              f"{'yes' if all_cleared else 'no':>11}")
        if worst["peak"] >= BUFFER_DEPTH or not all_cleared:
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
