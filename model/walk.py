"""Read offset choice of the threshold tracker"""

from dataclasses import dataclass, field

FINAL, KEEP, RETRY, UNCORR, KEPT = range(5)
LOWEST, HIGHEST = -32, 31
WALK_ENTRIES = 16
GOOD_LIMIT = 12


@dataclass(frozen=True)
class Decode:
    failed: bool = False
    errors_10: int = 0
    errors_01: int = 0
    errors_parity: int = 0

    @property
    def total(self):
        return self.errors_10 + self.errors_01 + self.errors_parity

    @property
    def good(self):
        return not self.failed and self.total <= GOOD_LIMIT

    @property
    def heavy(self):
        return not self.failed and self.total > GOOD_LIMIT

    @property
    def step(self):
        return -1 if self.errors_10 >= self.errors_01 else 1


# Short names: F failed, H heavy, G good, with the dominant direction
NAMED = {
    "F": Decode(failed=True),
    "H10": Decode(errors_10=10, errors_01=4),
    "H01": Decode(errors_10=4, errors_01=10),
    "G10": Decode(errors_10=3, errors_01=1),
    "G01": Decode(errors_10=1, errors_01=3),
}


def as_decode(outcome):
    return NAMED[outcome] if isinstance(outcome, str) else outcome


def saturate(value):
    return max(LOWEST, min(HIGHEST, value))


def walk_delta(position, direction):
    size = (position % WALK_ENTRIES) // 2 + 1
    return size * direction if position % 2 == 0 else -size * direction


@dataclass
class Decision:
    offset: int
    kind: int
    rereads: int
    walk: int
    skipped: bool = False


@dataclass
class Read:
    first: int
    decisions: list = field(default_factory=list)

    @property
    def offsets(self):
        return [decision.offset for decision in self.decisions]

    @property
    def kinds(self):
        return [decision.kind for decision in self.decisions]

    @property
    def kind(self):
        return self.decisions[-1].kind

    @property
    def rereads(self):
        return self.decisions[-1].rereads


class Tracker:
    """Settings: skip=False is release 1.1's rule; skip=True is 1.2's; skip=True with edge=True is 1.4's."""

    def __init__(self, retry_limit=4, skip=True, edge=False):
        if edge and not skip:
            raise ValueError("the edge rule of release 1.4 extends the skip of release 1.2")
        self.retry_limit = retry_limit
        self.skip = skip
        self.edge = edge
        self.reset()

    def passed(self, entry, current):
        """A walk entry that is skipped: the offset just sensed, or from release 1.4 beyond an edge."""
        return saturate(entry) == current or (self.edge and saturate(entry) != entry)

    def reset(self):
        self.direction = {False: None, True: None}
        self.history = {}

    def seed(self, block, upper):
        return self.history.get((block, upper), 0)

    def read(self, outcomes, block=0, upper=False, record=None):
        """Sense one sector until its last copy; record stands for the block's offset at the first reread."""
        first = self.seed(block, upper)
        current = first
        rereads = 0
        walk = 0
        keep = False
        result = Read(first)
        outcomes = [as_decode(outcome) for outcome in outcomes]
        for index, decode in enumerate(outcomes):
            under_limit = rereads < self.retry_limit
            skipped = False

            # From release 1.4 a heavy step that saturates back to the offset just sensed leaves no room
            if self.edge and decode.heavy and saturate(current + decode.step) == current:
                under_limit = False

            # Name the status
            if decode.good:
                kind = FINAL
            elif decode.heavy:
                kind = KEEP if under_limit else FINAL
            elif under_limit:
                kind = RETRY
            else:
                kind = KEPT if keep else UNCORR
            reread = kind in (KEEP, RETRY)

            # Choose the next offset from the direction before this decode
            target = None
            if reread and decode.heavy:
                target = saturate(current + decode.step)
            elif reread:
                direction = self.direction[upper] or 1
                entry = first + walk_delta(walk, direction)
                target = saturate(entry)
                if self.skip and self.passed(entry, current):
                    skipped = True
                    following = first + walk_delta(walk + 1, direction)
                    target = saturate(following)
                    # From release 1.4, where the entry equals the offset just sensed and the next lies
                    # beyond an edge, step away from that edge
                    if self.edge and saturate(entry) == current and saturate(following) != following:
                        target = current - 1 if following > HIGHEST else current + 1
                    walk = (walk + 1) % WALK_ENTRIES
                walk = (walk + 1) % WALK_ENTRIES
            if reread and rereads == 0:
                stored = self.history.get((block, upper)) if record is None else record
                if stored is not None and stored != first:
                    target = stored

            # Keep the direction and the record
            if not decode.failed:
                self.direction[upper] = decode.step
            if decode.good:
                self.history[(block, upper)] = current
            if reread:
                rereads += 1
            keep = keep or kind == KEEP
            result.decisions.append(Decision(current, kind, rereads, walk, skipped))
            if not reread:
                return result
            if index == len(outcomes) - 1:
                raise ValueError(f"a reread at {target} follows the last of {len(outcomes)} decodes")
            current = target
        raise ValueError("no decodes given")


def sensing_offsets(outcomes, first=0, direction=None, upper=False, retry_limit=4, skip=True, record=None,
                    edge=False):
    """Offsets at which a sector is sensed for a list of decode outcomes, from a fresh tracker."""
    tracker = Tracker(retry_limit, skip, edge)
    tracker.direction[upper] = direction
    if first:
        tracker.history[(0, upper)] = first
    return tracker.read(outcomes, upper=upper, record=record).offsets
