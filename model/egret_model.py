# =============================================================================
# egret_model.py
# Reference model of the Egret-CDR tracking bank
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from egret_pin_model import *        # noqa: E402,F401,F403
from egret_buffer_model import *     # noqa: E402,F401,F403
from egret_align_model import *      # noqa: E402,F401,F403
from egret_histogram_model import *  # noqa: E402,F401,F403
from egret_register_model import *   # noqa: E402,F401,F403
