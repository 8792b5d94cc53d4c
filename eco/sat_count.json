{
  "prefix": "eco1_",
  "held_inputs": ["scan_en"],
  "unjudged_outputs": ["scan_out*"],
  "scan_flop": "SDFHx1_ASAP7_75t_L",
  "hints": [
    {"register": "u_axi.rd_addr_q", "value": 23}
  ],
  "or_terms": [
    {
      "name": "SAT_COUNT read",
      "registers": ["u_axi.rdata_q*", "u_axi.r_skid_q*"],
      "source": "u_counters.sats_q",
      "source_width": 32,
      "select": {"register": "u_axi.rd_addr_q", "value": 23, "width": 10, "parts": [[3, 9], [0, 2]]},
      "depth": 4
    }
  ]
}
