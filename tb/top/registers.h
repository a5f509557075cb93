#pragma once

#include <cstdint>

namespace reg {

// CONTROL UNIT, IDENTIFICATION AND RUN CONTROL
constexpr uint32_t id = 0x000000;
constexpr uint32_t run_control = 0x000001;        // bit 0 run enable, bit 1 busy force
constexpr uint32_t reset = 0x000002;              // 0 sdram, 1 core, 2 Ethernet, 15:8 links
constexpr uint32_t scratch = 0x000004;

// CONTROL UNIT, TRIGGER AND LINKS
constexpr uint32_t dead_time = 0x000100;
constexpr uint32_t next_event = 0x000101;
constexpr uint32_t triggers_accepted = 0x000102;
constexpr uint32_t triggers_refused_busy = 0x000103;
constexpr uint32_t busy_status = 0x000107;
constexpr uint32_t link_status = 0x000110;
constexpr uint32_t link_enable = 0x000111;
constexpr uint32_t stable_time = 0x000112;
constexpr uint32_t exclusions = 0x000118;        // one per link

// BUFFER MANAGER
constexpr uint32_t ring_fill = 0x000204;
constexpr uint32_t ring_peak = 0x000205;
constexpr uint32_t busy_time = 0x000206;
constexpr uint32_t wait_time = 0x000207;
constexpr uint32_t refused_triggers = 0x00020A;

// ETHERNET AND TRANSPORT
constexpr uint32_t resend_timeout_us = 0x000305;
constexpr uint32_t window_bytes = 0x000306;
constexpr uint32_t session_ack_pointer = 0x00030A;
constexpr uint32_t session_send_pointer = 0x00030B;
constexpr uint32_t ring_write_pointer = 0x00030C;
constexpr uint32_t frames_lost = 0x000313;
constexpr uint32_t requests_run = 0x000315;
constexpr uint32_t requests_replayed = 0x000316;
constexpr uint32_t acks_taken = 0x000318;
constexpr uint32_t acks_dropped = 0x000319;
constexpr uint32_t resend_timeouts = 0x00031C;
constexpr uint32_t datagrams_resent = 0x00031D;

// CORE WINDOW
constexpr uint32_t peak_threshold = 0x001000;
constexpr uint32_t split_fraction = 0x001001;
constexpr uint32_t hist_shift = 0x001002;
constexpr uint32_t table_select = 0x001010;       // link in 11:9, channel in 8:0
constexpr uint32_t table_low = 0x001011;          // entry bits 31:0
constexpr uint32_t table_high = 0x001012;         // entry bits 35:32, writing stores the entry
constexpr uint32_t link_counters = 0x001100;      // four per link: clusters out, dropped, noise, format errors

constexpr uint32_t hist_address = 0x008000;       // link in 15:13, channel in 12:4, bin in 3:0
constexpr uint32_t hist_data = 0x008001;          // steps HIST_ADDRESS on every read

// EVENT BUILDER
constexpr uint32_t record_limit = 0x001800;
constexpr uint32_t event_timeout = 0x001801;
constexpr uint32_t rejoin_time = 0x001802;
constexpr uint32_t busy_reserve = 0x001803;
constexpr uint32_t reserve_words = 0x001805;
constexpr uint32_t oldest_event = 0x001806;
constexpr uint32_t builder_next_event = 0x001807;
constexpr uint32_t link_state = 0x001808;         // one per link
constexpr uint32_t records_written = 0x001810;
constexpr uint32_t records_over_limit = 0x001811;
constexpr uint32_t fragments_discarded = 0x001814;
constexpr uint32_t builder_exclusions = 0x001817;

}  // namespace reg
