#!/usr/bin/env python3
import argparse
import random

parser = argparse.ArgumentParser(
    description="Reads per cycle of two egress ports, each with one backlogged queue, "
                "under the joint claim with read ahead, cancel and re-pick.")
parser.add_argument("--slices", type=int, default=6)
parser.add_argument("--cycles", type=int, default=200000)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--entry-hold", type=int, default=5,
                    help="cycles from the head's claim until its held cell frees the entry")
args = parser.parse_args()
random.seed(args.seed)


class Port:
    def __init__(self):
        self.slices = {}
        self.head = 0
        self.dep = 0
        self.ahead = False
        self.busy_until = -1
        self.repick = False
        self.pick = None
        self.cancel = False
        self.reads = 0
        self.read_aheads = 0
        self.killed = 0
        self.no_reads = 0

    def slice(self, seq):
        if seq not in self.slices:
            self.slices[seq] = random.randrange(args.slices)
        return self.slices[seq]


ports = [Port(), Port()]
last_loser = 0

for cycle in range(args.cycles):
    # STALE PICK AND JOINT CLAIM
    active = []
    for port in ports:
        killed = port.pick is not None and port.cancel
        port.killed += killed
        active.append(port.pick is not None and not killed)
    outcome = ["head" if a else None for a in active]
    can_ahead = [False, False]
    for i, port in enumerate(ports):
        if active[i]:
            seq = port.pick
            can_ahead[i] = (cycle >= port.busy_until and not port.ahead
                            and port.slice(seq + 1) != port.slice(seq))
    if active[0] and active[1] and ports[0].slice(ports[0].pick) == ports[1].slice(ports[1].pick):
        if can_ahead[0] != can_ahead[1]:
            keeper = 1 if can_ahead[0] else 0
        else:
            keeper = last_loser
        loser = 1 - keeper
        last_loser = loser
        outcome[loser] = "ahead" if can_ahead[loser] else "none"

    # SCHEDULER, FROM THE STATE BEFORE THE EDGE
    picks = [("repick", p.head) if p.repick else ("next", p.dep) for p in ports]

    # CLAIM REGISTER
    for i, port in enumerate(ports):
        port.cancel = False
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

for i, port in enumerate(ports):
    print("port %d: %.4f reads, %.4f read-aheads, %.4f cancelled picks, %.4f claims without a read, per cycle"
          % (i, port.reads / args.cycles, port.read_aheads / args.cycles,
             port.killed / args.cycles, port.no_reads / args.cycles))
