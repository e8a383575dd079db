# ============================================================================
# update_cut_ref.py : update cut flag and cut cell weights
# ============================================================================
"""STATUS[6] of the core, and the weights that a cut leaves in a cell.

The flag follows the core's own events, not their lagging APB copies. A
bench reads it at least 200 core cycles after the event that it checks.
"""

# ---------------------------------------------------------------- events
RESET = "reset"
START = "start"
COMPLETE = "complete"
PLAN_CHANGE = "plan_change"
WEIGHT_WRITE = "weight_write"

EVENTS = (RESET, START, COMPLETE, PLAN_CHANGE, WEIGHT_WRITE)


class UpdateCut:
    """An update is in progress from the bank swap that starts it until it
    is published. A plan change inside that interval ends the update and
    sets the flag; publishing the next update clears it, and so does rst_n.
    A plan change outside any update and a weight write leave it as it is.
    """

    def __init__(self):
        self.busy = False
        self.flag = 0
        self.updates = 0

    def step(self, event):
        if event == RESET:
            self.busy = False
            self.flag = 0
            self.updates = 0
        elif event == START:
            if self.busy:
                raise ValueError("an update starts while one is in progress")
            self.busy = True
        elif event == COMPLETE:
            if not self.busy:
                raise ValueError("an update completes that never started")
            self.busy = False
            self.flag = 0
            self.updates = (self.updates + 1) & 0xFFFF
        elif event == PLAN_CHANGE:
            if self.busy:
                self.flag = 1
            self.busy = False
        elif event != WEIGHT_WRITE:
            raise ValueError("unknown event %r" % (event,))
        return self.flag

    def run(self, events):
        """The flag after each event of a list."""
        return [self.step(event) for event in events]


# ---------------------------------------------------------------- cut cell
def cut_cell(earlier, update, written):
    """A cell whose weight write was cut after `written` elements keeps the
    update's words below that element and its earlier words from it on."""
    if not 0 <= written <= len(update):
        raise ValueError("written count %d outside the cell" % written)
    return list(update[:written]) + list(earlier[written:])
