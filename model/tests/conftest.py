# ----------------------------------------------------------------------
# conftest.py -- import path of the model tests
# ----------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
