// ----------------------------------------------------------------------------
// lane_sweep.cpp  Exhaustive arithmetic sweep of one blender lane
// ----------------------------------------------------------------------------
// Kind 0 drives s and d with a = 65535 and checks the composite of MODE.
// Kind 1 drives a and s with d = 0 in Normal and checks mul(a, s).
// Arguments: KIND MODE OUTER_LO OUTER_HI.

#include "Vcmp_lane.h"
#include "verilated.h"
#include <cstdio>
#include <cstdlib>
#include <cstdint>

static uint32_t mul(uint32_t x, uint32_t y) {
  uint64_t t = uint64_t(x) * y + 32768;
  return uint32_t((t + (t >> 16)) >> 16);
}
static int64_t blend(int mode, int64_t s, int64_t d) {
  switch (mode) {
    case 1: return s + d - mul(s, d);
    case 2: return mul(s, d);
    case 3: return s > d ? s : d;
    case 4: return s < d ? s : d;
    default: return s;
  }
}
static uint32_t composite(int mode, uint32_t a, uint32_t s, uint32_t d) {
  int64_t b = blend(mode, s, d);
  if (b >= d) return uint32_t(d + mul(a, uint32_t(b - d)));
  return uint32_t(d - mul(a, uint32_t(d - b)));
}

int main(int argc, char** argv) {
  if (argc != 5) { fprintf(stderr, "usage\n"); return 2; }
  int kind = atoi(argv[1]);
  int mode = atoi(argv[2]);
  uint32_t lo = strtoul(argv[3], 0, 0), hi = strtoul(argv[4], 0, 0);
  Verilated::commandArgs(argc, argv);
  Vcmp_lane* top = new Vcmp_lane;
  const int LAT = 7;
  uint32_t want[8];
  uint32_t tag[8];
  uint64_t checked = 0, errors = 0, pushed = 0;
  top->scan_en = 0;
  top->rst = 1;
  top->e1_valid = 0;
  for (int i = 0; i < 4; i++) { top->clk = 0; top->eval(); top->clk = 1; top->eval(); }
  top->rst = 0;
  top->e1_action = 1;
  top->e1_convert = 0;
  top->e1_table_tint = 0;
  top->e1_slot = 0;
  uint64_t total = uint64_t(hi - lo) << 16;
  for (uint64_t n = 0; n < total + LAT; n++) {
    bool live = n < total;
    uint32_t outer = lo + uint32_t(n >> 16), inner = uint32_t(n & 0xffff);
    uint32_t a, s, d;
    if (kind == 0) { a = 65535; s = outer; d = inner; }
    else           { a = outer; s = inner; d = 0; }
    top->e1_valid = live;
    top->e1_mode = kind == 0 ? mode : 0;
    top->e1_opacity = a;
    top->e1_own_tint = s;
    top->e1_plane_word = uint64_t(d) | (uint64_t(0xdead) << 16);
    uint32_t slot = n % 8;
    if (live) { want[slot] = kind == 0 ? composite(mode, a, s, d) : mul(a, s); tag[slot] = (outer << 16) | inner; pushed++; }
    top->clk = 0; top->eval(); top->clk = 1; top->eval();
    // output now holds the pixel applied LAT-1 cycles ago
    if (n >= LAT - 1 && n - (LAT - 1) < total) {
      uint32_t k = (n - (LAT - 1)) % 8;
      checked++;
      if (!top->e8_write || top->e8_data != want[k]) {
        if (errors < 10) printf("MISMATCH kind %d mode %d outer %u inner %u: write %d got %u want %u\n",
                                kind, mode, tag[k] >> 16, tag[k] & 0xffff, top->e8_write, top->e8_data, want[k]);
        errors++;
      }
    }
  }
  printf("kind %d mode %d outer %u..%u: %llu checked, %llu mismatches\n", kind, mode, lo, hi - 1,
         (unsigned long long)checked, (unsigned long long)errors);
  delete top;
  return errors ? 1 : (checked == total ? 0 : 3);
}
