#!/usr/bin/env python3
"""Cycle model of tap issue, the crossbar queues and arbiters, the credits and the refill."""

import argparse
import collections
import sys

import numpy as np

import lss_model as lss

PARTS = 4
BANKS = 8
REQUEST_CREDITS = 8
HELD_ENTRIES = 2
REPLAY_DEPTH = 4
SAMPLE_SLOTS = 8
PIXEL_CREDITS = 2

# latencies in cycles
ISSUE_TO_BID = 2
GRANT_TO_CREDIT = 2
GRANT_TO_TAP = 5
BLEND = 4
PIXEL_TRANSFER = 21
PIXEL_BEATS = 5
SOFTMAX = 32
FILL_TO_REPLAY = 2

REFILL_BURST = 8
REFILL_PERIOD = 448
LIMIT = 66


def sample_taps(pose, off, first_row, rows):
    """Per pixel of the rows in raster order, per bin: list of (row parity, bank, place) of inside taps."""
    x = np.arange(lss.WIDTH)[:, None]
    d = np.arange(lss.BINS)[None, :]
    pixels = []
    for y in range(first_row, first_row + rows):
        column, row, _, inside = lss.taps(pose, off, x, y, d)
        bank = 4 * (row & 1) + (column & 3)
        for px in range(lss.WIDTH):
            pixels.append([[(int(row[px, b, t] & 1), int(bank[px, b, t]),
                             (int(row[px, b, t]), int(column[px, b, t])))
                            for t in range(4) if inside[px, b, t]]
                           for b in range(lss.BINS)])
    return pixels


class Lane:
    def __init__(self, part, index, lanes, credits, held):
        self.part = part
        self.index = index
        self.bins = list(range(index, lss.BINS, lanes))
        self.pixel = 0
        self.bin = 0
        self.samples = []
        self.free_slots = list(range(SAMPLE_SLOTS))
        self.credits = credits
        self.queue = []
        self.spill_queue = []
        self.held = [None] * held
        self.replays = []
        self.nominee = None


class Held:
    """One held tap: its place, the pixel it was scored for, and the fetch that fills it."""

    def __init__(self, place, pixel, fetch):
        self.place = place
        self.pixel = pixel
        self.fetch = fetch
        self.ready = None
        self.waiting = 0
        self.used = 0


class Slot:
    def __init__(self, pixel, taps):
        self.pixel = pixel
        self.outstanding = taps
        self.issued = taps == 0


def simulate(pixels, lanes, options, refill_parity=0):
    total_lanes = PARTS * lanes
    lane_list = [Lane(p, l, lanes, options.credits, options.held) for p in range(PARTS) for l in range(lanes)]
    events = collections.defaultdict(list)
    count = len(pixels)
    part_pixels = [list(range(p, count, PARTS)) for p in range(PARTS)]

    # top dispatch state
    next_pixel = 0
    stream_free = 0
    pixel_credits = [PIXEL_CREDITS] * PARTS
    arrived = [0] * PARTS

    # partition completion state
    scores_done = collections.Counter()
    softmax_free = [0] * PARTS
    softmax_next = [0] * PARTS
    finished = 0
    end = 0

    round_robin = [0] * BANKS
    returning = collections.defaultdict(list)
    spill = [0] * total_lanes
    last_double = [[-10, -10] for _ in range(total_lanes)]
    stats = collections.Counter()
    queue_peak = 0
    slots = {}
    now = 0

    def refill_bank(cycle):
        if options.refill == "spread":
            burst, beat = divmod(cycle, REFILL_PERIOD)
            if beat >= REFILL_BURST:
                return None
            row, column = divmod(burst * REFILL_BURST + beat, lss.WIDTH)
        elif options.refill == "clustered":
            row, column = divmod(cycle, lss.WIDTH * REFILL_PERIOD // REFILL_BURST)
            if column >= lss.WIDTH:
                return None
        else:
            return None
        return 4 * ((refill_parity + row) & 1) + (column & 3)

    def finish_sample(lane, slot_id, cycle):
        slot = slots.pop((lane, slot_id))
        events[cycle + BLEND].append(("score", lane, slot_id, slot.pixel))

    def deliver(lane, slot_id, cycle):
        slot = slots[(lane, slot_id)]
        slot.outstanding -= 1
        if slot.issued and slot.outstanding == 0:
            finish_sample(lane, slot_id, cycle)

    def stores(n):
        """Stores that lane n looks up: its own, the other lanes' of its partition, or both."""
        own = [n]
        others = [m for m in range(total_lanes) if m != n and lane_list[m].part == lane_list[n].part]
        return {"own": own, "merge": others, "both": own + others}[options.share]

    def hold(n, slot_id, pixel, taps, cycle):
        """Mark the taps of a new sample that a held entry serves; the misses take free entries."""
        lane = lane_list[n]
        marked = []
        hits = []
        for tap in taps:
            entry = next((e for m in stores(n) for e in lane_list[m].held
                          if e is not None and e.place == tap[2] and e.pixel == pixel), None)
            if entry is not None:
                # the reference counts from here, so the entry is not replaced before its replay
                entry.waiting += 1
                entry.used = cycle
                hits.append(entry)
                stats["held_hits"] += 1
                marked.append(tap + (entry,))
            else:
                marked.append(tap)
        for tap in marked:
            if len(tap) > 3:
                continue
            free = [k for k, e in enumerate(lane.held)
                    if e is None or (e not in hits and not e.waiting)]
            if not free:
                stats["held_full"] += 1
                continue
            if options.victim == "lru":
                k = min(free, key=lambda k: (-1,) if lane.held[k] is None
                        else (lane.held[k].pixel == pixel, lane.held[k].used))
            elif options.victim == "stale":
                k = min(free, key=lambda k: (lane.held[k] is not None and lane.held[k].pixel == pixel, k))
            else:
                k = free[0]
            entry = Held(tap[2], pixel, (slot_id, tap[2]))
            entry.used = cycle
            lane.held[k] = entry
            hits.append(entry)
        return marked

    while finished < count:
        phase = now & 3

        # events due this cycle
        returned = set()
        for event in events.pop(now, []):
            kind = event[0]
            if kind == "credit":
                lane_list[event[1]].credits += 1
            elif kind == "enqueue":
                lane_list[event[1]].queue.append(event[2])
            elif kind == "tap":
                _, lane, slot_id, place = event
                returned.add(lane)
                # the tap's correlation fills the entries that wait for this fetch
                for entry in lane_list[lane].held:
                    if entry is not None and entry.fetch == (slot_id, place) and entry.ready is None:
                        entry.ready = now + FILL_TO_REPLAY
                deliver(lane, slot_id, now)
            elif kind == "score":
                _, lane, slot_id, pixel = event
                lane_list[lane].free_slots.append(slot_id)
                scores_done[pixel] += 1
            elif kind == "arrive":
                arrived[event[1]] += 1
            elif kind == "pixel_credit":
                pixel_credits[event[1]] += 1

        # held taps enter the blend in cycles without a returned tap, in order
        for n, lane in enumerate(lane_list):
            if lane.replays and n not in returned:
                entry, slot_id = lane.replays[0]
                if entry.ready is not None and entry.ready <= now:
                    lane.replays.pop(0)
                    entry.waiting -= 1
                    deliver(n, slot_id, now)

        # softmax in partition pixel order
        for p in range(PARTS):
            k = softmax_next[p]
            if k < len(part_pixels[p]) and now >= softmax_free[p]:
                pixel = part_pixels[p][k]
                if scores_done[pixel] == lss.BINS:
                    done = now + SOFTMAX
                    softmax_free[p] = done
                    softmax_next[p] += 1
                    events[done + 2].append(("pixel_credit", p))
                    finished += 1
                    end = max(end, done)

        # bank arbitration
        blocked = refill_bank(now)
        bids = collections.defaultdict(list)
        for n, lane in enumerate(lane_list):
            seen = set()
            if options.nominate:
                if lane.nominee in lane.queue:
                    position = lane.queue.index(lane.nominee)
                    bids[lane.nominee[0]].append((position, (n - round_robin[lane.nominee[0]]) % total_lanes, n))
                continue
            for position, entry in enumerate(lane.queue[:options.bidders]):
                if entry[0] not in seen:
                    seen.add(entry[0])
                    age = position if options.age == "position" else entry[2]
                    bids[entry[0]].append((age, (n - round_robin[entry[0]]) % total_lanes, n))
        if blocked in bids:
            stats["refill_wait"] += 1
            del bids[blocked]

        accepted = set()
        for _ in range(options.passes):
            offers = collections.defaultdict(list)
            for bank, bidders in bids.items():
                _, _, n = min(bidders)
                position = next(k for k, entry in enumerate(lane_list[n].queue) if entry[0] == bank)
                offers[n].append((position, bank))
            for n, granted in offers.items():
                lane = lane_list[n]
                take = 1
                # a second grant only when the spill register is sure to be free
                if options.accept == 2 and len(granted) > 1 and spill[n] + sum(now - d <= 2 for d in last_double[n]) < options.spill:
                    take = 2
                    last_double[n] = last_double[n][1:] + [now]
                stats["refused"] += len(granted) - take
                for position, bank in sorted(granted)[:take]:
                    entry = lane.queue[position]
                    accepted.add((n, position))
                    round_robin[bank] = (n + 1) % total_lanes
                    stats["grants"] += 1
                    events[now + GRANT_TO_CREDIT].append(("credit", n))
                    returning[now + 2].append((n, entry[1], entry[3]))
                queue_peak = max(queue_peak, len(lane.queue))
            # a later pass offers the refused banks to lanes still without a grant
            taken = {min(granted)[1] for granted in offers.values()}
            bids = {bank: [bid for bid in bidders if bid[2] not in offers]
                    for bank, bidders in bids.items() if bank not in taken}
            bids = {bank: bidders for bank, bidders in bids.items() if bidders}
        for n, position in sorted(accepted, reverse=True):
            lane_list[n].queue.pop(position)

        # each lane names its one bidder for the next cycle: its oldest entry at whose bank no other
        # lane holds an older entry now
        if options.nominate:
            best = {}
            for n, lane in enumerate(lane_list):
                for position, entry in enumerate(lane.queue[:options.bidders]):
                    best.setdefault(entry[0], []).append((position, n))
            for n, lane in enumerate(lane_list):
                head = lane.queue[:options.bidders]
                free = [e for k, e in enumerate(head)
                        if all(position >= k or m == n for position, m in best[e[0]])]
                lane.nominee = free[0] if free else (head[0] if head else None)

        # return select with one spill register a lane
        arrivals = collections.defaultdict(list)
        for n, slot_id, place in returning.pop(now, []):
            arrivals[n].append((slot_id, place))
        for n in range(total_lanes):
            waiting = lane_list[n].spill_queue + arrivals.get(n, [])
            if waiting:
                events[now + GRANT_TO_TAP - 2].append(("tap", n) + waiting[0])
            lane_list[n].spill_queue = waiting[1:]
            spill[n] = len(lane_list[n].spill_queue)
            assert spill[n] <= options.spill, "spill register overflow"

        # tap issue
        for n, lane in enumerate(lane_list):
            p = lane.part
            if phase == 0 and len(lane.samples) < options.lookahead and lane.pixel < len(part_pixels[p]):
                if lane.pixel < arrived[p] and lane.free_slots:
                    pixel = part_pixels[p][lane.pixel]
                    taps = pixels[pixel][lane.bins[lane.bin]]
                    slot_id = lane.free_slots.pop(0)
                    slots[(n, slot_id)] = Slot(pixel, len(taps))
                    if options.held:
                        taps = hold(n, slot_id, pixel, taps, now)
                    lane.samples.append([slot_id, list(taps)])
                    lane.bin += 1
                    if lane.bin == len(lane.bins):
                        lane.bin = 0
                        lane.pixel += 1
                else:
                    stats["wait_pixel" if lane.pixel >= arrived[p] else "wait_slot"] += 1

            parity = ((phase >> 1) ^ lane.index) & 1
            for sample in lane.samples:
                choice = next((k for k, tap in enumerate(sample[1])
                               if tap[0] == parity or not options.phase_rule), None)
                if choice is None:
                    continue
                if len(sample[1][choice]) > 3:
                    # a held tap needs room in the replay queue instead of a credit
                    if len(lane.replays) < options.replays:
                        entry = sample[1].pop(choice)[3]
                        lane.replays.append((entry, sample[0]))
                    else:
                        stats["replay_stall"] += 1
                elif lane.credits > 0:
                    lane.credits -= 1
                    _, bank, place = sample[1].pop(choice)
                    events[now + ISSUE_TO_BID].append(("enqueue", n, (bank, sample[0], now, place)))
                else:
                    stats["credit_stall"] += 1
                break

            while lane.samples and not lane.samples[0][1]:
                slot_id = lane.samples.pop(0)[0]
                slot = slots[(n, slot_id)]
                slot.issued = True
                if slot.outstanding == 0:
                    finish_sample(n, slot_id, now)

        # pixel dispatch in raster order
        if next_pixel < count and now >= stream_free and pixel_credits[next_pixel % PARTS] > 0:
            p = next_pixel % PARTS
            pixel_credits[p] -= 1
            stream_free = now + PIXEL_BEATS
            events[now + PIXEL_TRANSFER].append(("arrive", p))
            next_pixel += 1

        now += 1

    stats["queue_peak"] = queue_peak
    return end, stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sets", default=",".join(lss.POSE_SETS))
    parser.add_argument("--lanes", default="2,1")
    parser.add_argument("--row", type=int, default=0)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--refill", default="spread", choices=["spread", "clustered", "none"])
    parser.add_argument("--bidders", type=int, default=4)
    parser.add_argument("--credits", type=int, default=REQUEST_CREDITS)
    parser.add_argument("--passes", type=int, default=1)
    parser.add_argument("--accept", type=int, default=1, choices=[1, 2])
    parser.add_argument("--spill", type=int, default=2)
    parser.add_argument("--age", default="position", choices=["position", "time"])
    parser.add_argument("--lookahead", type=int, default=1)
    parser.add_argument("--no-phase-rule", dest="phase_rule", action="store_false")
    parser.add_argument("--held", type=int, default=HELD_ENTRIES)
    parser.add_argument("--replays", type=int, default=REPLAY_DEPTH)
    parser.add_argument("--victim", default="index", choices=["index", "stale", "lru"])
    parser.add_argument("--share", default="own", choices=["own", "merge", "both"])
    parser.add_argument("--nominate", action="store_true")
    args = parser.parse_args()

    over = []
    print(f"{'set':10} {'OFF':>4} {'inside':>7} {'L':>2} {'cycles/px':>10} {'grants':>8} "
          f"{'refused':>8} {'credit':>7} {'blocked':>7} {'qpeak':>6} {'held':>7}")
    for name in args.sets.split(","):
        rotation, translation = lss.POSE_SETS[name]
        pose = lss.pose_coefficients(rotation, translation)
        off = lss.best_offset(pose, args.row, args.rows)
        pixels = sample_taps(pose, off, args.row, args.rows)
        inside = sum(len(s) for p in pixels for s in p) / (len(pixels) * lss.BINS * 4)
        for lanes in (int(v) for v in args.lanes.split(",")):
            parity = (args.row + off + 9) & 1
            end, stats = simulate(pixels, lanes, args, parity)
            rate = end / len(pixels)
            print(f"{name:10} {off:4d} {inside:7.3f} {lanes:2d} {rate:10.2f} {stats['grants']:8d} "
                  f"{stats['refused']:8d} {stats['credit_stall']:7d} {stats['refill_wait']:7d} "
                  f"{stats['queue_peak']:6d} {stats['held_hits']:7d}", flush=True)
            if lanes == 2 and rate > LIMIT:
                over.append(name)
    if over:
        print(f"above {LIMIT} cycles a pixel at L = 2: {', '.join(over)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
