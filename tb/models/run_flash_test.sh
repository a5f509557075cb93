#!/usr/bin/env bash
exec "$(dirname "$0")/run_model_test.sh" spi_flash_test "spi_flash.sv spi_flash_test.sv" \
  "command 03 while WIP" "inside a byte" "SCK period" "CS fell with SCK not low" "MOSI changed" \
  "between commands"
