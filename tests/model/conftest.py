# ===========================================================================
# conftest.py : puts the reference model on the import path
# ===========================================================================

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
