"""Transaction-level reference model of kvb: what leaves each port, in order, for given inputs."""

from dataclasses import dataclass, field

from model import kvb_softmax

BEATS_PER_HALF = 32
ROWS_PER_TILE = 16
RESPONSE_SLVERR = 2

# Registers
VERSION = 2
STATUS_AXI_RESP = 1 << 0
STATUS_AXI_STRAY = 1 << 1
STATUS_RETURN_TAG = 1 << 2
STATUS_SCORE_VALUE = 1 << 3

# Page time terms, in cycles of clk
FILL_CYCLES_PER_PAGE = 128
READ_LATENCY = 5
UPDATE_LATENCY = 15


@dataclass(frozen=True)
class Descriptor:
    k_block: int
    v_block: int
    tiles: int
    first_page: bool = False
    last_page: bool = False

    @classmethod
    def unpack(cls, word):
        return cls(k_block=word & (2 ** 29 - 1),
                   v_block=(word >> 29) & (2 ** 29 - 1),
                   tiles=((word >> 58) & 3) + 1,
                   first_page=bool((word >> 60) & 1),
                   last_page=bool((word >> 61) & 1))

    def pack(self):
        return (self.k_block
                | self.v_block << 29
                | (self.tiles - 1) << 58
                | int(self.first_page) << 60
                | int(self.last_page) << 61)


@dataclass(frozen=True)
class Burst:
    address: int
    length: int = 63
    size: int = 0b101
    burst: int = 0b01
    identifier: int = 0
    cache: int = 0x3
    protection: int = 0


@dataclass(frozen=True)
class Pass:
    number: int
    page: int
    tile: int
    context: int


@dataclass(frozen=True)
class StreamBeat:
    data: int
    context: int
    tile: int
    first: bool
    last: bool
    error: bool
    last_page: bool = False


@dataclass(frozen=True)
class Return:
    maximum: int
    total: int
    context: int
    tile: int
    row: int


@dataclass(frozen=True)
class RescaleRow:
    context: int
    tile: int
    row: int
    a: int
    b: int
    total: int

    @property
    def data(self):
        return self.a | self.b << 32 | self.total << 64


@dataclass
class Result:
    bursts: list = field(default_factory=list)
    passes: list = field(default_factory=list)
    k_beats: list = field(default_factory=list)
    v_beats: list = field(default_factory=list)
    rescale_rows: list = field(default_factory=list)
    axi_resp: bool = False
    return_tag: bool = False
    score_value: bool = False
    retired: int = 0
    state: dict = field(default_factory=dict)
    credits_before: list = field(default_factory=list)

    @property
    def status(self):
        """Sticky bits of STATUS after the run, none cleared; the model has no stray beats."""
        return ((STATUS_AXI_RESP if self.axi_resp else 0)
                | (STATUS_RETURN_TAG if self.return_tag else 0)
                | (STATUS_SCORE_VALUE if self.score_value else 0))


def config_word(contexts):
    """CONFIG as read over APB."""
    return contexts | VERSION << 8


def credits_before_pass(number, contexts):
    """V credits that must be back before K pass number may start.

    A context is held until the credit of its pass's last V beat is back, and
    V credits come back in beat order, so pass n waits for every V beat of
    pass n - CONTEXTS and of the passes before it.
    """
    return BEATS_PER_HALF * max(0, number - contexts + 1)


def context_violations(events, contexts):
    """K pass starts in a port trace that take a context still held.

    events holds ("k_first", pass number) and ("v_credit",) in port order.
    """
    credits = 0
    violations = []
    for event in events:
        if event[0] == "v_credit":
            credits += 1
        elif credits < credits_before_pass(event[1], contexts):
            violations.append(event[1])
    return violations


def tagged_returns(pass_, values):
    """Sixteen returns for a pass, tags as the block expects, from (t, s) pairs."""
    return [Return(maximum, total, pass_.context, pass_.tile, row)
            for row, (maximum, total) in enumerate(values)]


def half_beats(address, read_beat):
    """The 32 stream beats of one 64-beat burst, and whether any R beat had an error."""
    beats = []
    error = False
    for j in range(BEATS_PER_HALF):
        low, low_response = read_beat(address + 64 * j)
        high, high_response = read_beat(address + 64 * j + 32)
        beats.append(low | high << 256)
        error |= low_response >= RESPONSE_SLVERR or high_response >= RESPONSE_SLVERR
    return beats, error


def run(descriptors, read_beat, score, contexts=4, cache=0x3, protection=0, state=None):
    """Run descriptors through the block.

    read_beat(address) gives the 256-bit R data at a 32-byte aligned address
    and its RRESP. score(pass_, k_beats) gives the returns that the score
    engine sends for a pass, normally 16. Returns are matched to passes in
    arrival order, 16 to a pass, as the block does. state holds the softmax
    rows left by earlier traffic, keyed by (tile, row), since a core reset
    does not clear them.
    """
    result = Result(state=dict(state or {}))
    pages = []

    # fill
    for page, descriptor in enumerate(descriptors):
        if not 1 <= descriptor.tiles <= 4:
            raise ValueError("tile count outside 1 to 4")
        k_address = descriptor.k_block << 11
        v_address = descriptor.v_block << 11
        result.bursts.append(Burst(k_address, cache=cache, protection=protection))
        result.bursts.append(Burst(v_address, cache=cache, protection=protection))
        k_data, k_error = half_beats(k_address, read_beat)
        v_data, v_error = half_beats(v_address, read_beat)
        result.axi_resp |= k_error or v_error
        pages.append((descriptor, k_data, k_error, v_data, v_error))

    # K passes, contexts taken in turn
    for page, (descriptor, k_data, k_error, _, _) in enumerate(pages):
        for tile in range(descriptor.tiles):
            pass_ = Pass(len(result.passes), page, tile, len(result.passes) % contexts)
            result.passes.append(pass_)
            result.credits_before.append(credits_before_pass(pass_.number, contexts))
            for j, data in enumerate(k_data):
                result.k_beats.append(StreamBeat(data, pass_.context, tile, j == 0,
                                                 j == BEATS_PER_HALF - 1, k_error))

    # score returns, matched in arrival order
    arrivals = []
    for pass_ in result.passes:
        first = pass_.number * BEATS_PER_HALF
        arrivals += score(pass_, result.k_beats[first:first + BEATS_PER_HALF])
    answered = min(len(arrivals) // ROWS_PER_TILE, len(result.passes))
    if len(arrivals) > len(result.passes) * ROWS_PER_TILE:
        result.return_tag = True

    # softmax update and V passes
    for pass_ in result.passes[:answered]:
        descriptor, _, _, v_data, v_error = pages[pass_.page]
        for row in range(ROWS_PER_TILE):
            arrival = arrivals[pass_.number * ROWS_PER_TILE + row]
            if (arrival.context, arrival.tile, arrival.row) != (pass_.context, pass_.tile, row):
                result.return_tag = True
            key = (pass_.tile, row)
            if descriptor.first_page:
                maximum, total = 0, 0
            elif key in result.state:
                maximum, total = result.state[key]
            else:
                raise ValueError(f"row {key} read before any first page")
            result.score_value |= kvb_softmax.score_value_error(arrival.maximum, arrival.total)
            maximum, total, a, b = kvb_softmax.update(maximum, total, arrival.maximum,
                                                      arrival.total, descriptor.first_page)
            result.state[key] = (maximum, total)
            result.rescale_rows.append(RescaleRow(pass_.context, pass_.tile, row, a, b, total))

        for j, data in enumerate(v_data):
            result.v_beats.append(StreamBeat(data, pass_.context, pass_.tile, j == 0,
                                             j == BEATS_PER_HALF - 1, v_error,
                                             descriptor.last_page))

    # retire pages whose passes are all answered
    for page, (descriptor, *_) in enumerate(pages):
        if all(pass_.number < answered for pass_ in result.passes if pass_.page == page):
            result.retired += 1
        else:
            break
    return result


# Throughput estimate

def hold_cycles(score_latency, credit_latency=0, update_latency=UPDATE_LATENCY):
    """Cycles that a context is held, from its first K grant until the credit of its last V beat."""
    send_and_eligible = 1
    return (BEATS_PER_HALF + READ_LATENCY + score_latency + (ROWS_PER_TILE - 1)
            + update_latency + send_and_eligible + BEATS_PER_HALF + READ_LATENCY + credit_latency)


def page_cycles(score_latency, contexts=4, tiles=4, credit_latency=0, update_latency=UPDATE_LATENCY):
    """Steady-state cycles a page, limited by the fill port or by the contexts."""
    hold = hold_cycles(score_latency, credit_latency, update_latency)
    return max(FILL_CYCLES_PER_PAGE, tiles * BEATS_PER_HALF, tiles * hold / contexts)


def main():
    latencies = (16, 24, 28, 32, 48, 64)
    print("page cycles at four tiles a page, by score latency S (columns) and CONTEXTS (rows), V credit latency 0")
    print("CONTEXTS " + " ".join(f"{s:>6}" for s in latencies))
    for contexts in range(2, 9):
        print(f"{contexts:>8} " + " ".join(f"{page_cycles(s, contexts):6.0f}" for s in latencies))
    print("H       " + " ".join(f"{hold_cycles(s):6d}" for s in latencies))


if __name__ == "__main__":
    main()
