"""Whole-block reference: a stream of beats and configuration changes to records."""

from . import framing
from .config import Config
from .ranging import run_ranging, RangingTrace
from .request import run_request
from .tables import AMPLITUDE_K


def run_opportunity(opportunity, lanes=8, constant=AMPLITUDE_K, trace=None):
    if opportunity.kind == framing.KIND_RANGING:
        return run_ranging(opportunity.tone_i, opportunity.tone_q, opportunity.config,
                           opportunity.tag, lanes, constant, trace)
    return run_request(opportunity.tone_i, opportunity.tone_q, opportunity.config,
                       opportunity.tag)


def run_stream(items, config=None, lanes=8, traces=None):
    """items: Beat or Config in arrival order. Returns (records, framer).

    Each opportunity runs when its last beat arrives, which is the block's order of
    completion for ranging sets and BR halves alike."""
    framer = framing.Framer(config if config is not None else Config())
    output = []
    for item in items:
        if isinstance(item, Config):
            framer.configure(item)
            continue
        framer.beat(item)
        while framer.events:
            event, value = framer.events.pop(0)
            if event == "error":
                output.append(value)
                continue
            trace = RangingTrace() if traces is not None else None
            output += run_opportunity(value, lanes, trace=trace)
            if traces is not None:
                traces.append((value, trace))
    return output, framer
