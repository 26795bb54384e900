import io
import sys
from pathlib import Path

try:
    import docutils.core
    import docutils.utils
except ImportError as error:
    print(f"doccheck: cannot run: {error}")
    sys.exit(2)

# every warning or error that docutils raises is a failure, such as a table
# whose text runs into a column margin
status = 0
for name in sys.argv[1:]:
    path = Path(name)
    try:
        text = path.read_text()
    except OSError as error:
        print(f"doccheck: cannot run: {error}")
        sys.exit(2)
    messages = io.StringIO()
    docutils.core.publish_doctree(text, source_path=str(path),
                                  settings_overrides={"report_level": 2, "halt_level": 5,
                                                      "warning_stream": messages})
    found = messages.getvalue().strip()
    print(f"{'FAIL' if found else 'PASS'} {path.stem}")
    if found:
        print(found, file=sys.stderr)
        status = 1
sys.exit(status)
