#!/usr/bin/env python3
import sys
import tomllib

# Prints one entry of a sign-off configuration's [files], or nothing when it is absent.
path, key = sys.argv[1], sys.argv[2]
try:
    with open(path, "rb") as file:
        print(tomllib.load(file).get("files", {}).get(key, ""))
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"signoff_file: cannot read {path}: {error}")
