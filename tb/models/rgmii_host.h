#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

using Bytes = std::vector<uint8_t>;

struct MacAddress {
    uint8_t octet[6];
};

struct Datagram {
    uint32_t source_ip;
    uint16_t source_port;
    uint16_t destination_port;
    Bytes payload;
};

uint32_t ethernet_crc(const uint8_t* data, size_t length);
uint16_t internet_checksum(const uint8_t* data, size_t length, uint32_t sum = 0);
std::string ip_text(uint32_t address);

// One host identity (MAC and IPv4 address) on the shared segment
class HostStack {
public:
    HostStack(const std::string& name, MacAddress mac, uint32_t ip);

    std::string name;
    MacAddress mac;
    uint32_t ip;

    // Board address as learned by ARP
    bool board_known = false;
    MacAddress board_mac{};

    std::function<void(const Datagram&)> on_datagram;

    Bytes udp_frame(const MacAddress& destination_mac, uint32_t destination_ip,
                    uint16_t source_port, uint16_t destination_port, const Bytes& payload,
                    uint16_t identification) const;
    Bytes arp_frame(bool reply, const MacAddress& target_mac, uint32_t target_ip) const;
};

// The PHY side: one frame queue towards the board, frame assembly from the board
class EthernetSegment {
public:
    std::vector<HostStack*> hosts;

    // Counters and failures seen on the wire
    uint64_t frames_sent = 0;
    uint64_t frames_received = 0;
    uint64_t arp_replies_received = 0;
    uint64_t ignored_frames = 0;
    uint64_t shortest_gap = 0;                   // byte times between board frames, 0 before two frames
    std::vector<std::string> errors;

    void send(const Bytes& frame);               // frame without preamble and FCS
    void send_now(const Bytes& frame);           // ahead of the queue, no gap, unless one is on the wire
    bool idle() const { return queue.empty() && position < 0; }

    // Per 125 MHz cycle, towards the board: -1 for no data, else the byte
    int transmit_cycle();
    // Per 125 MHz cycle, from the board
    void receive_cycle(bool enable, bool error, uint8_t data);

    uint32_t board_ip = 0;
    uint64_t now_ps = 0;

private:
    std::deque<Bytes> queue;
    Bytes current;
    int position = -1;
    int gap = 0;
    Bytes incoming;
    bool incoming_error = false;
    bool in_frame = false;
    uint64_t idle_cycles = 0;
    uint64_t board_frames = 0;

    void deliver(const Bytes& frame);
};
