"""Montilla-RDO reference model."""

import re
from dataclasses import dataclass, field
from pathlib import Path

REGIONS = 16
FIFO_DEPTH = 256
BUFFER_DEPTH = 2048
DUPLICATE_MAX = 15
DROPPED_MAX = 255
CLUSTERS_MAX = 255
WORD_COUNT_MAX = 0xFFFF
ORBIT_MASK = 0xFFFFFF

KIND_CLUSTER = 0
KIND_REGION_END = 1
KIND_HEADER = 2
KIND_TRAILER = 3

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "rdo_pkg.sv"


def window_depth(package=PACKAGE):
    """Read WINDOW_DEPTH from the RTL package."""
    text = Path(package).read_text()
    found = re.search(r"localparam\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"no WINDOW_DEPTH in {package}")
    return int(found.group(1))


# Region FIFO words

def fifo_cluster_word(address, hitmap, tag):
    return ((address & 0xFFFF) << 15) | ((hitmap & 0x7F) << 8) | (tag & 0xFF)


def fifo_end_word(tag, resynchronized=False, disabled=False, truncated=False,
                  duplicates=0, dropped=0, clusters=0):
    return ((1 << 31) | (int(resynchronized) << 30) | (int(disabled) << 29)
            | (int(truncated) << 28) | ((duplicates & 0xF) << 24)
            | ((dropped & 0xFF) << 16) | ((clusters & 0xFF) << 8) | (tag & 0xFF))


# Packet words

def packet_cluster(region, address, hitmap, frame):
    return ((KIND_CLUSTER << 30) | ((region & 0xF) << 26) | ((address & 0xFFFF) << 10)
            | ((hitmap & 0x7F) << 3) | (frame & 0x7))


def packet_region_end(region, frame, resynchronized=False, disabled=False, truncated=False,
                      duplicates=0, dropped=0, clusters=0):
    return ((KIND_REGION_END << 30) | ((region & 0xF) << 26) | (int(resynchronized) << 25)
            | (int(disabled) << 24) | (int(truncated) << 23) | ((duplicates & 0xF) << 19)
            | ((dropped & 0xFF) << 11) | ((clusters & 0xFF) << 3) | (frame & 0x7))


def header_words(frame, orbit, missing=False, overwritten=False, suspect=False):
    first = ((0b100 << 29) | (int(suspect) << 18) | (int(overwritten) << 17)
             | (int(missing) << 16) | (frame & 0xFFFF))
    second = (0b101 << 29) | (orbit & ORBIT_MASK)
    return first, second


def trailer_words(truncation_mask, word_count, parity_error=False, late=False,
                  stale=False, throttled=False):
    first = (0b110 << 29) | (truncation_mask & 0xFFFF)
    second = ((0b111 << 29) | (int(parity_error) << 19) | (int(late) << 18)
              | (int(stale) << 17) | (int(throttled) << 16) | min(word_count, WORD_COUNT_MAX))
    return first, second


def decode_packet(word):
    """Split a packet word into its fields, as a dict with 'kind' first."""
    kind = (word >> 30) & 0x3
    if kind == KIND_CLUSTER:
        return {"kind": "cluster", "region": (word >> 26) & 0xF, "address": (word >> 10) & 0xFFFF,
                "hitmap": (word >> 3) & 0x7F, "frame": word & 0x7}
    if kind == KIND_REGION_END:
        return {"kind": "region_end", "region": (word >> 26) & 0xF,
                "resynchronized": bool(word >> 25 & 1), "disabled": bool(word >> 24 & 1),
                "truncated": bool(word >> 23 & 1), "duplicates": (word >> 19) & 0xF,
                "dropped": (word >> 11) & 0xFF, "clusters": (word >> 3) & 0xFF,
                "frame": word & 0x7}
    if (word >> 29) == 0b100:
        return {"kind": "header1", "suspect": bool(word >> 18 & 1),
                "overwritten": bool(word >> 17 & 1), "missing": bool(word >> 16 & 1),
                "frame": word & 0xFFFF, "zero": (word >> 19) & 0x3FF}
    if (word >> 29) == 0b101:
        return {"kind": "header2", "orbit": word & ORBIT_MASK, "zero": (word >> 24) & 0x1F}
    if (word >> 29) == 0b110:
        return {"kind": "trailer1", "truncation_mask": word & 0xFFFF, "zero": (word >> 16) & 0x1FFF}
    return {"kind": "trailer2", "parity_error": bool(word >> 19 & 1), "late": bool(word >> 18 & 1),
            "stale": bool(word >> 17 & 1), "throttled": bool(word >> 16 & 1),
            "word_count": word & 0xFFFF, "zero": (word >> 20) & 0x1FF}


# Clustering

@dataclass
class Cluster:
    base: int
    hitmap: int = 0

    def hits(self):
        return 1 + bin(self.hitmap).count("1")

    def addresses(self):
        return [self.base] + [self.base + k + 1 for k in range(7) if self.hitmap >> k & 1]


class Window:
    """Open clusters of one region and frame, oldest first."""

    def __init__(self, depth):
        self.depth = depth
        self.open = []
        self.duplicates = 0

    def hit(self, address):
        """Apply one hit and return the clusters it closes."""
        if any(cluster.base == address for cluster in self.open):
            self.duplicates += 1
            return []
        for cluster in self.open:
            offset = address - cluster.base
            if 1 <= offset <= 7:
                bit = 1 << (offset - 1)
                if cluster.hitmap & bit:
                    self.duplicates += 1
                else:
                    cluster.hitmap |= bit
                return []
        closed = []
        if len(self.open) == self.depth:
            closed.append(self.open.pop(0))
        self.open.append(Cluster(address))
        return closed

    def close_all(self):
        closed, self.open = self.open, []
        return closed


def cluster_frame(hits, depth):
    """Clusters of one frame in the order they are written, and the duplicate count."""
    window = Window(depth)
    written = []
    for address in hits:
        written += window.hit(address)
    written += window.close_all()
    return written, window.duplicates


# Sections

NORMAL = 0
DISABLED = 1
EITHER = 2
ENABLING = 3


@dataclass
class Section:
    """What one region contributes to one frame.

    A normal section carries every cluster and its region-end word. A disabled
    section is any leading part of its clusters followed by a region-end word
    with the disabled bit set. A section whose words were in flight when its
    region was disabled may take either form. A section that ends while the
    region's enable is being set, at a frame end that can't be told in advance,
    is either disabled or normal, and its resynchronized bit is not predicted.
    """
    region: int
    frame: int
    mode: int = NORMAL
    clusters: list = field(default_factory=list)
    duplicates: int = 0
    hits: int = 0
    resynchronized: bool = False

    def end_fields(self, dropped_clusters=()):
        kept = [c for i, c in enumerate(self.clusters) if i not in set(dropped_clusters)]
        dropped = sum(self.clusters[i].hits() for i in dropped_clusters)
        return {"resynchronized": self.resynchronized, "disabled": self.mode == DISABLED,
                "truncated": bool(dropped_clusters), "duplicates": min(self.duplicates, DUPLICATE_MAX),
                "dropped": min(dropped, DROPPED_MAX), "clusters": min(len(kept), CLUSTERS_MAX)}

    def packet_words(self, dropped_clusters=()):
        """Packet words of the section as the region writes them."""
        skip = set(dropped_clusters)
        words = [packet_cluster(self.region, c.base, c.hitmap, self.frame)
                 for i, c in enumerate(self.clusters) if i not in skip]
        words.append(packet_region_end(self.region, self.frame, **self.end_fields(dropped_clusters)))
        return words


def builder_disabled_word(region, frame):
    return packet_region_end(region, frame, disabled=True)


class RegionModel:
    """One region port: hits, frame ends and enable changes, in port order."""

    def __init__(self, region, depth):
        self.region = region
        self.depth = depth
        self.frame = 0
        self.enabled = True
        self.discarding = False
        self.disabled_in_frame = False
        self.resync_next = False
        self.hits = []
        self.sections = []

    def hit(self, address):
        if self.enabled and not self.discarding:
            self.hits.append(address)

    def set_enable(self, enable):
        if enable == self.enabled:
            return
        self.enabled = enable
        self.disabled_in_frame = True
        # Discard hits until the next frame end, which still ends a disabled section
        if enable:
            self.discarding = True

    def realign(self, frame):
        """Bring a disabled region that is 64 or more frames behind up to frame.

        The open clusters leave as stale words, which no frame shows, and the
        frames in between get the frame builder's disabled word. Return the
        number of stale clusters.
        """
        if self.enabled or frame - self.frame < 64:
            raise ValueError(f"region {self.region} at frame {self.frame} can't realign to {frame}")
        stale, _ = cluster_frame(self.hits, self.depth)
        if len(stale) > self.depth:
            raise ValueError(f"region {self.region} wrote clusters of frame {self.frame} before it fell behind")
        for number in range(self.frame, frame):
            self.sections.append(Section(self.region, number, DISABLED))
        self.hits = []
        self.frame = frame
        self.disabled_in_frame = True
        return len(stale)

    def frame_end(self):
        clusters, duplicates = cluster_frame(self.hits, self.depth)
        mode = DISABLED if self.disabled_in_frame else NORMAL
        section = Section(self.region, self.frame, mode, clusters, duplicates, len(self.hits))
        if mode == NORMAL and self.resync_next:
            section.resynchronized = True
            self.resync_next = False
        if self.discarding:
            self.resync_next = True
            self.discarding = False
        self.disabled_in_frame = not self.enabled
        self.sections.append(section)
        self.hits = []
        self.frame += 1
        return section


# Timing commands and orbit table

STROBE = 0x1
HEARTBEAT = 0x2
ORBIT_RESET = 0x4


def command_code(strobe=False, heartbeat=False, orbit_reset=False):
    low = int(strobe) | int(heartbeat) << 1 | int(orbit_reset) << 2
    parity = bin(low).count("1") & 1
    return parity << 3 | low


class TimingModel:
    """Timing command decoder, strobe count and the eight-entry orbit table."""

    def __init__(self):
        self.orbit = 0
        self.strobes = 0
        self.table = [(None, 0)] * 8
        self.parity_errors = 0
        self.suspect = False
        self.orbit_flagged = 0

    def command(self, code):
        code &= 0xF
        if code == 0:
            return
        if bin(code).count("1") & 1:
            self.parity_errors += 1
            self.suspect = True
            return
        if code & ORBIT_RESET:
            self.orbit = 0
            self.suspect = False
        elif code & HEARTBEAT:
            self.orbit = (self.orbit + 1) & ORBIT_MASK
        if code & STROBE:
            self.table[self.strobes % 8] = (self.strobes, self.orbit)
            self.strobes += 1

    def open_frame(self, frame):
        """Header fields of frame when it opens now: (orbit, missing, overwritten, suspect)."""
        missing = self.strobes <= frame
        overwritten = not missing and self.strobes >= frame + 9
        suspect = self.suspect
        if missing:
            orbit = 0
            self.strobes = frame + 1
            self.suspect = False
        elif overwritten:
            orbit = 0
        else:
            index, orbit = self.table[frame % 8]
            assert index == frame
        if missing or overwritten or suspect:
            self.orbit_flagged += 1
        return orbit, missing, overwritten, suspect


# Frame builder

class FrameBuilder:
    """Assemble frames from sections, with round robin interleaving."""

    def __init__(self):
        self.frame = 0
        self.timing = TimingModel()

    def build(self, sections, disabled_regions=(), flags=None):
        """Packet words of one frame.

        sections maps region to the list of packet words the region delivers for
        this frame. Regions in disabled_regions get the builder's disabled word.
        """
        flags = flags or {}
        orbit, missing, overwritten, suspect = self.timing.open_frame(self.frame)
        words = list(header_words(self.frame, orbit, missing, overwritten, suspect))
        for region in sorted(disabled_regions):
            words.append(builder_disabled_word(region, self.frame))
        queues = {r: list(w) for r, w in sections.items() if r not in disabled_regions}
        while any(queues.values()):
            for region in sorted(queues):
                if queues[region]:
                    words.append(queues[region].pop(0))
        mask = 0
        for word in words:
            fields = decode_packet(word)
            if fields["kind"] == "region_end" and fields["truncated"]:
                mask |= 1 << fields["region"]
        words += trailer_words(mask, len(words) + 2, **flags)
        self.frame += 1
        return words


def check_frame(words):
    """Check one frame's structure. Return a list of faults, empty when it is well formed."""
    faults = []
    if len(words) < 4:
        return ["frame shorter than four words"]
    first = decode_packet(words[0])
    second = decode_packet(words[1])
    if first["kind"] != "header1" or second["kind"] != "header2":
        faults.append("frame does not start with two header words")
    number = first.get("frame", 0)
    ended = {}
    mask = 0
    for position, word in enumerate(words[2:-2], start=2):
        fields = decode_packet(word)
        if fields["kind"] not in ("cluster", "region_end"):
            faults.append(f"word {position} is a {fields['kind']} inside the frame")
            continue
        region = fields["region"]
        if fields["frame"] != number & 7:
            faults.append(f"word {position} carries frame bits {fields['frame']}")
        if region in ended:
            faults.append(f"word {position} of region {region} follows its region-end word")
        if fields["kind"] == "region_end":
            ended[region] = position
            if fields["truncated"]:
                mask |= 1 << region
    missing = sorted(set(range(REGIONS)) - set(ended))
    if missing:
        faults.append(f"regions {missing} have no region-end word")
    last = decode_packet(words[-2])
    final = decode_packet(words[-1])
    if last["kind"] != "trailer1" or final["kind"] != "trailer2":
        faults.append("frame does not end with two trailer words")
    else:
        if last["truncation_mask"] != mask:
            faults.append(f"truncation mask {last['truncation_mask']:04x}, sections give {mask:04x}")
        if final["word_count"] != min(len(words), WORD_COUNT_MAX):
            faults.append(f"word count {final['word_count']}, frame has {len(words)}")
    return faults


def check_section(expected, seen, drops_allowed=False):
    """Compare the words one region delivered in a frame with its expected section.

    Return a list of faults. With drops allowed, clusters may be missing if the
    region-end word accounts for them.
    """
    faults = []
    if not seen:
        return ["section is empty"]
    end = decode_packet(seen[-1])
    if end["kind"] != "region_end":
        return ["section does not end with a region-end word"]
    clusters = [decode_packet(w) for w in seen[:-1]]
    if any(c["kind"] != "cluster" for c in clusters):
        faults.append("a region-end word inside the section")
    got = [(c["address"], c["hitmap"]) for c in clusters]
    want = [(c.base, c.hitmap) for c in expected.clusters]
    if end["disabled"] or expected.mode == DISABLED:
        if expected.mode == NORMAL:
            faults.append("section marked disabled")
        elif not end["disabled"]:
            faults.append("disabled section without the disabled bit")
        if got != want[:len(got)]:
            faults.append("clusters of a disabled section are not a leading part of the expected ones")
        counts = (end["duplicates"], end["dropped"], end["clusters"])
        if counts != (0, 0, 0) and end["clusters"] != min(len(got), CLUSTERS_MAX):
            faults.append(f"disabled section counts {counts} for {len(got)} clusters")
        return faults
    dropped = []
    cursor = 0
    for index, cluster in enumerate(want):
        if cursor < len(got) and got[cursor] == cluster:
            cursor += 1
        else:
            dropped.append(index)
    if cursor != len(got):
        faults.append("clusters differ from the expected ones")
        return faults
    if dropped and not drops_allowed:
        faults.append(f"{len(dropped)} clusters missing")
    wanted = expected.end_fields(dropped)
    if expected.mode == ENABLING:
        del wanted["resynchronized"]
    for name, value in wanted.items():
        if end[name] != value:
            faults.append(f"{name} is {end[name]}, expected {value}")
    return faults
