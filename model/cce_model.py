#!/usr/bin/env python3

import argparse
import sys

NXID = 512
NCCW = 2048
ID_VALUE = 0x7CCE0100

A_ID, A_CTRL, A_STATE = 0x0000, 0x0004, 0x0008
A_OPEN, A_CLOSE = 0x0010, 0x0014
A_DESC_IDX, A_DESC_LO, A_DESC_HI = 0x0018, 0x001C, 0x0020
A_STAT_POP, A_STAT_CNT, A_DROPS, A_PROTO, A_HELD = 0x0024, 0x0028, 0x002C, 0x0030, 0x0034

T_DATA, T_CMDRESP, T_ACKREQ, T_ACK, T_STATUS = range(5)
CLOSED, OPEN, ENDED = range(3)
OKAY, SLVERR = 0, 2
CD, CC, SLI = 1, 2, 4

# A credit and a header that cross the ports in the same cycle reach the send decision at most this
# many cycles apart: two skid entries at five-source round robin, and the pipeline to P3.
CREDIT_SKEW = 32


class ModelError(Exception):
    pass


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


class Exchange:
    def __init__(self):
        self.state = CLOSED
        self.gen = 0
        self.reset_open(0, 0)

    def reset_open(self, pacing, port):
        self.port = port
        self.ptr = 0
        self.cur = [0, 0, 0, 0]          # address, residual, flags, command
        self.nxt = [0, 0, 0, 0]          # address, count, flags, command
        self.credits = pacing            # initial pacing plus credits taken
        self.ius = 0
        self.issued = 0
        self.done = 0
        self.data_wait = False
        self.resp_exp = 0
        self.ack = False
        self.park = False
        self.stbyte = 0
        self.accum = 0
        self.dontcare = 0
        self.cancel = False
        self.resp_cmd = (0, 0)
        self.expected = []
        self.ack_since = None            # cycle of the ACKREQ that the acknowledgment has been outstanding since
        self.data_cycle = None           # cycle of the waiting DATA request's header
        self.credit_cycle = None         # cycle of the last credit that changed the count
        self.capped = False              # a credit saturated the count, so the port view no longer gives it
        self.hold_maybe = False          # the waiting DATA request met an outstanding acknowledgment


# Events are applied in the order in which they cross the ports. Where the order is free, only
# what it cannot change is checked: the commands of each exchange, the credit and in-flight
# bounds, the status entries and the counters.
class Model:

    def __init__(self, revised=False):
        self.revised = revised
        self.desc = [0] * NCCW
        self.ctrl = 0
        self.core_reset()

    # STATE
    def core_reset(self):
        self.ex = [Exchange() for _ in range(NXID)]
        self.desc = [0] * NCCW
        self.reserved = 0
        self.drop_cpl = 0
        self.drop_evt = 0
        self.proto = 0
        self.held_maybe = 0
        self.held_read = 0
        self.cycle = 0
        self.desc_idx = 0
        self.desc_lo = 0
        self.split_xid = None
        self.orphans = {}
        self.last_entry = None

    def fetch_next(self, e):
        d = self.desc[e.ptr]
        e.nxt = [field(d, 31, 0), field(d, 47, 32), field(d, 50, 48), field(d, 63, 56)]
        e.ptr = (e.ptr + 1) % NCCW

    def move_up(self, e):
        e.cur = list(e.nxt)
        self.fetch_next(e)

    def command(self, x, e, addr, length, offset, kind, last, cmd):
        return {"addr": addr & 0xFFFFFFFF, "len": length, "offset": offset, "xid": x, "gen": e.gen,
                "port": e.port, "kind": kind, "last": last, "cmd": cmd}

    # REGISTER ACTIONS
    def open(self, x, first, pacing, port):
        e = self.ex[x]
        if e.state != CLOSED or self.reserved >= 512:
            return SLVERR
        e.state = OPEN
        e.gen = (e.gen + 1) % 16
        e.reset_open(pacing, port)
        e.ptr = first
        self.fetch_next(e)
        self.move_up(e)
        self.reserved += 1
        return OKAY

    def close(self, x, posted=False):
        e = self.ex[x]
        if e.state == OPEN and posted:
            self.orphans[x] = (e.gen, e.stbyte, e.accum, e.dontcare)
        elif e.state == OPEN:
            self.reserved -= 1
        e.state = CLOSED

    def desc_write(self, high):
        self.desc[self.desc_idx] = (high << 32) | self.desc_lo
        self.desc_idx = (self.desc_idx + 1) % NCCW

    # PLACEMENT
    def place_data(self, x, e, length):
        e.expected = []
        spent = e.cur[1] == 0 and e.cur[2] & CD
        e.resp_cmd = (e.cur[3], e.nxt[3] if spent else e.cur[3])
        if spent:
            self.move_up(e)
        res = e.cur[1]
        if length <= res:
            e.expected.append(self.command(x, e, e.cur[0], length, 0, 0, 1, e.cur[3]))
            e.cur[0] += length
            e.cur[1] -= length
        elif e.cur[2] & CD:
            first = res
            second = min(length - res, e.nxt[1])
            if first:
                e.expected.append(self.command(x, e, e.cur[0], first, 0, 0, int(second == 0), e.cur[3]))
            if second:
                e.expected.append(self.command(x, e, e.nxt[0], second, first, 0, 1, e.nxt[3]))
            if length - res > e.nxt[1] and not e.nxt[2] & (CD | SLI):
                e.accum |= 2
            if not first and not second:
                e.dontcare |= 2
            self.move_up(e)
            e.cur[0] += second
            e.cur[1] -= second
        else:
            if not e.cur[2] & SLI:
                e.accum |= 2
            if res:
                e.expected.append(self.command(x, e, e.cur[0], res, 0, 0, 1, e.cur[3]))
            e.cur[0] += res
            e.cur[1] = 0
        e.data_wait = bool(e.expected)
        e.data_cycle = self.cycle
        e.hold_maybe = e.data_wait and e.ack
        self.held_maybe += e.hold_maybe

    # A DATA IU breaks the revised rule only where the port view leaves no doubt: the acknowledgment
    # was outstanding from the request's header on, and no credit came near the request's wait.
    def check_revised_send(self, x, e):
        if not self.revised or e.capped or e.credits - e.ius != 1:
            return
        if e.ack_since is None or e.ack_since > e.data_cycle:
            return
        if e.credit_cycle is not None and e.credit_cycle >= e.data_cycle - CREDIT_SKEW:
            return
        raise ModelError("exchange %d sent a DATA IU at pacing 1 with an acknowledgment outstanding" % x)

    # EVENTS
    def header(self, h):
        kind, x, length = field(h, 3, 0), field(h, 12, 4), field(h, 27, 16)
        e = self.ex[x]
        if kind > 4 or kind == T_DATA and (length == 0 or length > 2048):
            self.proto += 1
            return
        if e.state != OPEN:
            self.drop_evt += 1
            return
        if e.park and kind in (T_DATA, T_CMDRESP, T_STATUS):
            self.proto += 1
            e.accum |= 4
            return
        if kind == T_DATA:
            if e.data_wait:
                self.proto += 1
                e.accum |= 4
            else:
                self.place_data(x, e, length)
        elif kind == T_CMDRESP:
            if e.resp_exp:
                self.proto += 1
                e.accum |= 4
            else:
                e.resp_exp = 1
        elif kind == T_ACKREQ:
            if not e.ack:
                e.ack_since = self.cycle
            e.ack = True
            if e.data_wait and not e.hold_maybe:
                e.hold_maybe = True
                self.held_maybe += 1
        elif kind == T_ACK:
            e.ack = False
            e.ack_since = None
        else:
            e.park = True
            e.stbyte = field(h, 35, 28)
            e.cancel = bool(e.expected or e.resp_exp)

    def credit(self, c):
        x, n = field(c, 8, 0), field(c, 12, 9)
        e = self.ex[x]
        if e.state != OPEN:
            self.drop_evt += 1
            return
        if n:
            e.credit_cycle = self.cycle
        if e.credits + n > e.ius + 255:
            e.capped = True
        e.credits = min(e.credits + n, e.ius + 255)

    def completion(self, c):
        x, gen, err = field(c, 24, 16), field(c, 28, 25), field(c, 29, 29)
        e = self.ex[x]
        if e.state == CLOSED or gen != e.gen:
            self.drop_cpl += 1
            return
        if e.state == ENDED:
            raise ModelError("completion for ENDED exchange %d" % x)
        e.done += 1
        if err:
            e.accum |= 1

    def dma_command(self, w):
        seen = {"addr": field(w, 31, 0), "len": field(w, 47, 32), "offset": field(w, 59, 48),
                "xid": field(w, 68, 60), "gen": field(w, 72, 69), "port": field(w, 74, 73),
                "kind": field(w, 76, 75), "last": field(w, 77, 77), "cmd": field(w, 85, 78)}
        x = seen["xid"]
        e = self.ex[x]
        if w >> 86:
            raise ModelError("DMA command %x has reserved bits set" % w)
        if self.split_xid is not None and (x != self.split_xid or seen["kind"] != 0):
            raise ModelError("second part of the split IU of exchange %d did not follow" % self.split_xid)
        self.split_xid = None
        if e.state != OPEN:
            raise ModelError("DMA command for exchange %d, which is not OPEN" % x)
        if seen["kind"] == 1:
            if not e.resp_exp:
                raise ModelError("CMDRESP command with no request: %s" % seen)
            e.resp_exp -= 1
            # While a placed DATA request is unsent, the CMDRESP, which goes first, reads the CCW
            # from before the placement. A spent CCW with chain-data moves up at the first event
            # after its prefetch, so either command code is right then.
            if e.expected and e.expected[0]["offset"] == 0:
                allowed = e.resp_cmd
            elif e.cur[1] == 0 and e.cur[2] & CD:
                allowed = (e.cur[3], e.nxt[3])
            else:
                allowed = (e.cur[3],)
            if seen["cmd"] not in allowed or self.command(x, e, 0, 0, 0, 1, 1, seen["cmd"]) != seen:
                raise ModelError("CMDRESP command fields wrong: %s" % seen)
        elif seen["kind"] == 0:
            if not e.expected:
                raise ModelError("DATA command with no request to place: %s" % seen)
            want = e.expected.pop(0)
            if want != seen:
                raise ModelError("DATA command mismatch: expected %s, seen %s" % (want, seen))
            if seen["offset"] == 0:
                self.check_revised_send(x, e)
            if not e.expected:
                e.data_wait = False
            if not seen["last"]:
                self.split_xid = x
        else:
            raise ModelError("DMA command of unknown kind: %s" % seen)
        if seen["last"]:
            e.ius += 1
            if e.ius > e.credits:
                raise ModelError("exchange %d sent IU %d with %d credits" % (x, e.ius, e.credits))
        e.issued += 1
        if e.issued - e.done > 15:
            raise ModelError("exchange %d has more than 15 commands in flight" % x)

    def status_entry(self, word):
        if not word >> 31:
            return
        x, gen = field(word, 24, 16), field(word, 28, 25)
        e = self.ex[x]
        accum = field(word, 11, 8)
        # A pop cut by rst_axi_n after its read handshake returns the same entry again.
        if word == self.last_entry and e.state == ENDED and gen == e.gen:
            return
        self.last_entry = word
        if x in self.orphans and self.orphans[x][0] == gen:
            _, st, want, dc = self.orphans.pop(x)
            if field(word, 7, 0) != st or (accum & ~dc) != (want & ~dc):
                raise ModelError("status entry %08x of a closed exchange is wrong" % word)
            self.reserved -= 1
            return
        if e.state != OPEN or not e.park:
            raise ModelError("status entry %08x for exchange %d, which has no status to post" % (word, x))
        if gen != e.gen:
            raise ModelError("status entry %08x has the wrong generation" % word)
        if (e.expected or e.resp_exp) and not e.cancel:
            raise ModelError("status entry %08x posted while a request waits" % word)
        if e.expected or e.resp_exp:
            e.accum |= 8
            e.expected = []
            e.resp_exp = 0
            e.data_wait = False
        if e.issued != e.done:
            raise ModelError("status entry %08x posted with commands in flight" % word)
        if field(word, 7, 0) != e.stbyte or (accum & ~e.dontcare) != (e.accum & ~e.dontcare):
            raise ModelError("status entry %08x, expected status %02x accum %d" % (word, e.stbyte, e.accum))
        if field(word, 15, 12) or field(word, 30, 29):
            raise ModelError("status entry %08x has reserved bits set" % word)
        e.state = ENDED
        self.reserved -= 1


# TRACE CHECK
PORTS_IN = ["rst_core_n", "rst_axi_n", "test_mode", "hdr_valid", "hdr_data", "crd_valid", "crd_data",
            "dma_cmd_ready", "dma_cpl_valid", "dma_cpl_data", "axi_awvalid", "axi_awaddr", "axi_wvalid",
            "axi_wdata", "axi_bready", "axi_arvalid", "axi_araddr", "axi_rready"]
PORTS_OUT = ["hdr_ready", "crd_ready", "dma_cmd_valid", "dma_cmd_data", "dma_cpl_ready", "axi_awready",
             "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rdata", "axi_rresp"]


def read_trace(path):
    with open(path) as f:
        names = f.readline().split()
        if not names or names[0] != "cycle":
            raise ModelError("%s: no header line" % path)
        missing = [n for n in ["axi_edge"] + PORTS_IN + PORTS_OUT if n not in names]
        if missing:
            raise ModelError("%s: ports missing from the trace: %s" % (path, " ".join(missing)))
        for number, line in enumerate(f, start=2):
            values = line.split()
            if len(values) != len(names):
                raise ModelError("%s line %d: %d values for %d ports" % (path, number, len(values), len(names)))
            yield {n: int(v, 10 if n == "cycle" else 16) for n, v in zip(names, values)}


# One trace line for each clk_core rising edge, with the values sampled before it.
class TraceChecker:

    def __init__(self, revised=False):
        self.m = Model(revised)
        self.counts = {"headers": 0, "credits": 0, "completions": 0, "commands": 0, "entries": 0,
                       "writes": 0, "reads": 0}
        self.aw = None
        self.w = None
        self.ar = None
        self.core_up = False
        self.core_was_down = False
        self.history = []

    def step(self, p):
        m = self.m
        cyc = p["cycle"]
        m.cycle = cyc
        if not p["rst_core_n"] or p["test_mode"]:
            if self.core_up or not self.core_was_down:
                m.core_reset()
            self.core_up = False
            self.core_was_down = True
        elif not self.core_up and (p["hdr_ready"] or p["crd_ready"] or p["dma_cpl_ready"]):
            self.core_up = True
        if p["dma_cmd_valid"] and p["dma_cmd_ready"]:
            self.counts["commands"] += 1
            m.dma_command(p["dma_cmd_data"])
        if p["dma_cpl_valid"] and p["dma_cpl_ready"]:
            self.counts["completions"] += 1
            m.completion(p["dma_cpl_data"])
        if p["crd_valid"] and p["crd_ready"]:
            self.counts["credits"] += 1
            m.credit(p["crd_data"])
        if p["hdr_valid"] and p["hdr_ready"]:
            self.counts["headers"] += 1
            m.header(p["hdr_data"])
        self.history.append((cyc, m.drop_cpl, m.drop_evt, m.proto))
        if len(self.history) > 200:
            self.history.pop(0)
        if p["axi_edge"]:
            self.axi_edge(p)

    def counter_bounds(self, index):
        low = min(h[index] for h in self.history)
        high = self.history[-1][index]
        return low, high

    def axi_edge(self, p):
        m = self.m
        if not p["rst_axi_n"]:
            m.ctrl = 0
            self.aw = self.w = self.ar = None
            return
        if p["axi_awvalid"] and p["axi_awready"]:
            self.aw = p["axi_awaddr"]
        if p["axi_wvalid"] and p["axi_wready"]:
            self.w = p["axi_wdata"]
        if p["axi_bvalid"] and p["axi_bready"]:
            if self.aw is None or self.w is None:
                raise ModelError("B response with no write taken")
            self.write_done(self.aw, self.w, p["axi_bresp"])
            self.aw = self.w = None
        if p["axi_arvalid"] and p["axi_arready"]:
            self.ar = p["axi_araddr"]
        if p["axi_rvalid"] and p["axi_rready"]:
            if self.ar is None:
                raise ModelError("R response with no read taken")
            self.read_done(self.ar, p["axi_rdata"], p["axi_rresp"])
            self.ar = None

    def write_done(self, a, d, resp):
        m = self.m
        self.counts["writes"] += 1
        if resp != OKAY:
            if a == A_OPEN and self.core_up and m.ex[d & 0x1FF].state == CLOSED and m.reserved < 512:
                raise ModelError("OPEN of CLOSED exchange %d refused" % (d & 0x1FF))
            return
        if a == A_CTRL:
            m.ctrl = d & 1
        elif a == A_OPEN:
            if m.open(field(d, 8, 0), field(d, 19, 9), field(d, 27, 20), field(d, 29, 28)) != OKAY:
                raise ModelError("OPEN of exchange %d answered OKAY, expected SLVERR" % field(d, 8, 0))
        elif a == A_CLOSE:
            e = m.ex[field(d, 8, 0)]
            posted = e.park and e.issued == e.done and (e.cancel or not (e.expected or e.resp_exp))
            m.close(field(d, 8, 0), posted)
        elif a == A_DESC_IDX:
            m.desc_idx = field(d, 10, 0)
        elif a == A_DESC_LO:
            m.desc_lo = d
        elif a == A_DESC_HI:
            m.desc_write(d)

    def read_done(self, a, d, resp):
        m = self.m
        self.counts["reads"] += 1
        if resp != OKAY:
            if a < A_OPEN or a > A_HELD:
                raise ModelError("read of %04x answered %d" % (a, resp))
            if self.core_up:
                raise ModelError("read of core register %04x refused with the core up" % a)
            return
        listed = (A_ID, A_CTRL, A_STATE, A_DESC_IDX, A_DESC_LO, A_STAT_POP, A_STAT_CNT, A_DROPS, A_PROTO, A_HELD)
        if a not in listed and d != 0:
            raise ModelError("read of %04x, which is write-only or not listed, returned %08x" % (a, d))
        if a == A_ID and d != ID_VALUE:
            raise ModelError("ID reads %08x" % d)
        elif a == A_CTRL and d != m.ctrl:
            raise ModelError("CTRL reads %08x, expected %d" % (d, m.ctrl))
        elif a == A_STAT_POP:
            if d >> 31:
                self.counts["entries"] += 1
            m.status_entry(d)
        elif a == A_DROPS:
            for index, value, name in ((1, field(d, 15, 0), "completions"), (2, field(d, 31, 16), "events")):
                low, high = self.counter_bounds(index)
                if not min(low, 65535) <= value <= min(high, 65535):
                    raise ModelError("DROPS %s %d outside %d to %d" % (name, value, low, high))
        elif a == A_PROTO:
            low, high = self.counter_bounds(3)
            if not min(low, 65535) <= d <= min(high, 65535):
                raise ModelError("PROTO %d outside %d to %d" % (d, low, high))
        elif a == A_STAT_CNT and field(d, 25, 16) != m.reserved:
            raise ModelError("STAT_CNT shows %d reserved, expected %d" % (field(d, 25, 16), m.reserved))
        elif a == A_HELD and not m.revised and d != 0:
            raise ModelError("HELD reads %08x in the base" % d)
        elif a == A_HELD:
            # Each request counts once at most, and only one that met an outstanding acknowledgment.
            if d < m.held_read or d > min(m.held_maybe, 255):
                raise ModelError("HELD reads %d, after %d, with %d requests that may have been held"
                                 % (d, m.held_read, m.held_maybe))
            m.held_read = d


def check_trace(path, revised=False):
    checker = TraceChecker(revised)
    cycles = 0
    cycle = None
    try:
        for p in read_trace(path):
            cycles += 1
            cycle = p["cycle"]
            checker.step(p)
    except ModelError as err:
        return False, "MODEL FAIL %s: cycle %s: %s" % (path, cycle, err)
    except (OSError, ValueError) as err:
        return False, "MODEL FAIL %s: %s" % (path, err)
    if cycles == 0:
        return False, "MODEL FAIL %s: empty trace" % path
    c = checker.counts
    return True, ("MODEL PASS %s: %d cycles, %d headers, %d credits, %d completions, %d DMA commands, "
                  "%d status entries, %d writes, %d reads" % (path, cycles, c["headers"], c["credits"],
                                                             c["completions"], c["commands"], c["entries"],
                                                             c["writes"], c["reads"]))


def main():
    parser = argparse.ArgumentParser(description="Check a Twite-CCE port trace against the model.")
    parser.add_argument("trace", help="port trace written by the trace testbench")
    parser.add_argument("--credit-rule", "--credit_rule", choices=["base", "revised"], default="base")
    args = parser.parse_args()
    ok, verdict = check_trace(args.trace, args.credit_rule == "revised")
    print(verdict)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
