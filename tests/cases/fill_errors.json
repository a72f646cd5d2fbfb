{
  "name": "fill_errors",
  "purpose": "A fill error on the ST, stage-2 or CD fetch drops every message that waits on it with cause 4, and the descriptor is fetched again by the next message.",
  "st_base": "0x40000000",
  "fill_latency": 30,
  "memory": {
    "streams": [{"sid": 5, "vmid": "0x101", "s2base": "0x80000", "cdptr": "0x100000"},
                {"sid": 6, "vmid": "0x101", "s2base": "0x80000", "cdptr": "0x100100"}],
    "stage2": [{"sid": 5, "ssid": 0, "ppn": "0x3001"}, {"sid": 6, "ssid": 0, "ppn": "0x3002"}],
    "cds": [{"sid": 5, "ssid": 2, "queue": 3}, {"sid": 5, "ssid": 4, "queue": 3}, {"sid": 6, "ssid": 2, "queue": 11}]
  },
  "queues": [{"queue": 3, "base": "0xA00000001000", "vmid": "0x101"},
             {"queue": 11, "base": "0xA00000002000", "vmid": "0x101"}],
  "steps": [
    {"fill_error": {"st": 5}},
    {"message": {"port": "cmd", "sid": 5, "ssid": 2}},
    {"drain": true},
    {"check": "counters"},
    {"read": "ERR_LOG0", "expect": "0x00050041"},
    {"write": "ERR_LOG0", "value": 0},
    {"fill_error": {"st": 5}, "set": false},
    {"fill_error": {"s2": [5, 2]}},
    {"message": {"port": "cmd", "sid": 5, "ssid": 2}},
    {"drain": true},
    {"check": "counters"},
    {"write": "ERR_LOG0", "value": 0},
    {"fill_error": {"s2": [5, 2]}, "set": false},
    {"fill_error": {"cd": [5, 4]}},
    {"messages": [{"port": "cmd", "sid": 5, "ssid": 4}, {"port": "cmd", "sid": 5, "ssid": 4},
                  {"port": "cmd", "sid": 5, "ssid": 4}]},
    {"drain": true},
    {"check": "counters"},
    {"read": "ERR_COUNT", "expect": 5},
    {"write": "ERR_LOG0", "value": 0},
    {"fill_error": {"cd": [5, 4]}, "set": false},
    {"messages": [{"port": "cmd", "sid": 5, "ssid": 4}, {"port": "prq", "sid": 6, "ssid": 2},
                  {"port": "cmd", "sid": 5, "ssid": 2}]},
    {"drain": true},
    {"check": "counters"}
  ],
  "expect": {
    "drops": {"4": 5}
  }
}
