{
  "top": "rtg_sram_pair",
  "files": [
    "rtl/rtg_pkg.sv",
    "rtl/rtg_sram_128x64.sv",
    "rtl/rtg_reciprocal.sv",
    "rtl/rtg_icrc.sv",
    "tests/cases/rtl/sram_pair/rtg_sram_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clock",
      "period_ns": 1.111
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7"
}
