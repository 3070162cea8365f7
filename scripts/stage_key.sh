#!/usr/bin/env bash
# Flow stage key

set -euo pipefail

# Read the key file, the settings text and the inputs
# An input FILE:SECTION stands for the lines of one section of a make file,
# which starts at a comment line after a blank line.
key_file=$1
settings=$2
shift 2

# Hash every input in order
digest=$(
  {
    printf 'settings %s\n' "$settings"
    for input in "$@"; do
      file=${input%%:*}
      if [[ ! -f $file ]]; then
        echo "stage_key: missing input $file" >&2
        exit 1
      fi
      if [[ $input == *:* ]]; then
        section=${input#*:}
        printf 'section %s %s\n' "$file" "$section"
        lines=$(awk -v name="# $section" '
          previous == "" && /^# / { inside = ($0 == name) }
          inside { print }
          { previous = $0 }' "$file")
        if [[ -z $lines ]]; then
          echo "stage_key: no section $section in $file" >&2
          exit 1
        fi
        sha256sum <<<"$lines"
      else
        printf 'file %s\n' "$input"
        sha256sum <"$file"
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

# Replace the key only when it changed
# Make then sees a new date on the key file only when the inputs changed.
mkdir -p "$(dirname "$key_file")"
if [[ -f $key_file ]] && [[ $(cat "$key_file") == "$digest" ]]; then
  echo "stage key unchanged: $key_file"
else
  echo "$digest" >"$key_file"
  echo "stage key changed: $key_file"
fi
