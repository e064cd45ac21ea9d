#!/bin/sh
# Snoop tag unit test, run from the repository root
verilator --binary --timing --timescale 1ns/1ps -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module tb_snoop_tags -Mdir build/unit/tb_snoop_tags rtl/bayamo_pkg.sv rtl/mem/fakeram_256x128.sv rtl/tag_ram.sv rtl/tag_update_queue.sv rtl/snoop_tags.sv tests/unit/tb_snoop_tags.sv && build/unit/tb_snoop_tags/Vtb_snoop_tags "$@"
