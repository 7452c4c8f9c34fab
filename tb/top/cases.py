from dataclasses import dataclass


@dataclass
class Case:
    name: str
    rules: str
    scenario: str
    seed: int = 1
    events: str = ""
    frames: int = 0
    wait_clear: bool = False
    rate: bool = False
    guard: bool = False
    latency: bool = False
    # a module run as python3 -m MODULE on the run folder, which must exit 0
    check: str = ""
    variants: tuple = ("inline", "sensor")


EDGE = "tests/cases/rules_edge.rules"
# scenarios sent at line rate and the stated rule load, where no frame may be refused and the
# latency guard may never fire
RATE = ("lockstep", "backtoback", "load")
TEAM = "tests/cases/rules_{variant}.rules"
VERDICTS = "tests/cases/rules_traffic.rules"
LIGHT = "tests/cases/rules_light_{variant}.rules"

CONFIGS = {
    "short": [
        Case("ci", EDGE, "ci", 1, "tb/top/events_ci.txt"),
        Case("resets", EDGE, "ci", 2, "tb/top/events_resets.txt"),
    ],
    "full": [Case(s, TEAM, s, wait_clear=True, rate=s in RATE, latency=s in ("lockstep", "load"))
             for s in ("nearmiss", "straddle", "reorder", "churn", "case", "link", "repeat", "lockstep",
                       "backtoback", "load")]
    + [Case("repeat-load", TEAM, "repeatload", wait_clear=True, guard=True),
       Case("full-events", TEAM, "ci", 3, "tb/top/events_ci.txt", wait_clear=True),
       Case("full-resets", TEAM, "ci", 4, "tb/top/events_resets.txt", wait_clear=True)]
    + [Case("block-two", VERDICTS, "blocktwo", wait_clear=True, variants=("inline",)),
       Case("block-three", VERDICTS, "blockthree", wait_clear=True, variants=("inline",)),
       Case("syn-after-drop", VERDICTS, "synafterdrop", wait_clear=True, variants=("inline",)),
       Case("reinstall-block", VERDICTS, "reinstallblock", wait_clear=True, variants=("inline",),
            check="ipsgen.reinstall"),
       Case("prefix-load", VERDICTS, "prefixload", wait_clear=True, variants=("inline",)),
       Case("load-light", LIGHT, "loadlight", wait_clear=True, rate=True, latency=True)]
    + [Case("clock-cut", EDGE, "ci", 5, "tb/top/events_cut.txt", frames=4000),
       Case("host-stall", TEAM, "straddle", 1, "tb/top/events_stall.txt", wait_clear=True)],
}
