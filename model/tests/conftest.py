import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import pytest

from cmp_model.design import REPOSITORY, design_window

# Expected window and ID of each design, written out so that a model which
# derives them wrongly fails.
DESIGNS = {
    "design.json": (128, 0x434D5002),
    "designs/cumbres_cmp_p125.json": (128, 0x434D5002),
    "designs/cumbres_cmp_s125.json": (128, 0x434D5002),
    "designs/cumbres_cmp_w256.json": (256, 0x434D6002),
}


@pytest.fixture(params=sorted(DESIGNS))
def design(request):
    return request.param


@pytest.fixture
def window(design):
    return design_window(REPOSITORY / design)
