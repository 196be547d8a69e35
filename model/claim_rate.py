#!/usr/bin/env python3
import argparse
import random

parser = argparse.ArgumentParser(
    description="Reads per cycle of two egress ports, each with one backlogged queue, "
                "under the joint claim with read ahead, cancel and re-pick, with and "
                "without the retry.")
parser.add_argument("--slices", type=int, default=6)
parser.add_argument("--cycles", type=int, default=200000)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--entry-hold", type=int, default=5,
                    help="cycles from the head's claim until its held cell frees the entry")
parser.add_argument("--pointer", choices=("tie", "shared"), default="tie",
                    help="move the last-loser pointer on a tie only, as the RTL does, or "
                         "whenever the heads share a slice, as the models may")
args = parser.parse_args()


class Port:
    def __init__(self, rng):
        self.rng = rng
        self.slices = {}
        self.head = 0
        self.dep = 0
        self.ahead = False
        self.busy_until = -1
        self.repick = False
        self.pick = None
        self.cancel = False
        self.kept = None
        self.reads = 0
        self.read_aheads = 0
        self.dropped = 0
        self.retries = 0
        self.no_reads = 0

    def slice(self, seq):
        if seq not in self.slices:
            self.slices[seq] = self.rng.randrange(args.slices)
        return self.slices[seq]


def simulate(retry_on):
    rng = random.Random(args.seed)
    ports = [Port(rng), Port(rng)]
    last_loser = 0

    for cycle in range(args.cycles):
        # STALE PICK AND RETRY
        offer = [None, None]
        fresh = [False, False]
        for i, port in enumerate(ports):
            killed = port.pick is not None and port.cancel
            if killed and retry_on and port.kept is not None:
                # The dropped pick already moved the pointer past the cell read ahead.
                port.retries += 1
                port.dep = port.pick + 1
                port.repick = False
                offer[i] = port.kept
            elif killed:
                port.dropped += 1
            elif port.pick is not None:
                offer[i] = port.pick
                fresh[i] = True

        # JOINT CLAIM
        outcome = ["head" if seq is not None else None for seq in offer]
        can_ahead = [False, False]
        for i, port in enumerate(ports):
            if fresh[i]:
                seq = offer[i]
                can_ahead[i] = (cycle >= port.busy_until and not port.ahead
                                and port.slice(seq + 1) != port.slice(seq))
        if (offer[0] is not None and offer[1] is not None
                and ports[0].slice(offer[0]) == ports[1].slice(offer[1])):
            if can_ahead[0] != can_ahead[1]:
                keeper = 1 if can_ahead[0] else 0
                if args.pointer == "shared":
                    last_loser = 1 - keeper
            else:
                keeper = last_loser
                last_loser = 1 - keeper
            loser = 1 - keeper
            outcome[loser] = "ahead" if can_ahead[loser] else "none"

        # SCHEDULER, FROM THE STATE BEFORE THE EDGE
        picks = [("repick", p.head) if p.repick else ("next", p.dep) for p in ports]

        # CLAIM REGISTER
        for i, port in enumerate(ports):
            port.cancel = False
            port.kept = None
            if outcome[i] == "head":
                port.reads += 1
                if port.ahead:
                    port.busy_until = cycle + args.entry_hold
                port.head += 2 if port.ahead else 1
                port.ahead = False
            elif outcome[i] in ("ahead", "none"):
                if outcome[i] == "ahead":
                    port.reads += 1
                    port.read_aheads += 1
                    port.ahead = True
                    port.busy_until = float("inf")
                    port.kept = offer[i]
                else:
                    port.no_reads += 1
                port.dep = port.head
                port.repick = True
                port.cancel = True

        # PICK REGISTER
        for i, port in enumerate(ports):
            kind, seq = picks[i]
            port.pick = seq
            if kind == "repick":
                port.repick = False
                port.dep = seq + (2 if port.ahead else 1)
            elif not port.cancel:
                port.dep = seq + 1
    return ports


for retry_on in (False, True):
    for i, port in enumerate(simulate(retry_on)):
        print("%s port %d: %.4f reads, %.4f read-aheads, %.4f dropped picks, %.4f retries, "
              "%.4f claims without a read, per cycle"
              % ("retry   " if retry_on else "no retry", i, port.reads / args.cycles,
                 port.read_aheads / args.cycles, port.dropped / args.cycles,
                 port.retries / args.cycles, port.no_reads / args.cycles))
