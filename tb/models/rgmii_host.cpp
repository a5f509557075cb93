#include "rgmii_host.h"

#include <algorithm>
#include <cstdio>
#include <cstring>

// CHECKSUMS

uint32_t ethernet_crc(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

uint16_t internet_checksum(const uint8_t* data, size_t length, uint32_t sum) {
    for (size_t i = 0; i + 1 < length; i += 2) sum += (uint32_t(data[i]) << 8) | data[i + 1];
    if (length & 1) sum += uint32_t(data[length - 1]) << 8;
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

std::string ip_text(uint32_t address) {
    char text[32];
    snprintf(text, sizeof text, "%u.%u.%u.%u", address >> 24, (address >> 16) & 255,
             (address >> 8) & 255, address & 255);
    return text;
}

static void put16(Bytes& out, uint16_t value) {
    out.push_back(value >> 8);
    out.push_back(value & 255);
}

static void put32(Bytes& out, uint32_t value) {
    put16(out, value >> 16);
    put16(out, value & 0xFFFF);
}

static uint16_t get16(const uint8_t* p) { return uint16_t((p[0] << 8) | p[1]); }
static uint32_t get32(const uint8_t* p) { return (uint32_t(get16(p)) << 16) | get16(p + 2); }

static const MacAddress broadcast_mac = {{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF}};

// HOST FRAMES

HostStack::HostStack(const std::string& name_, MacAddress mac_, uint32_t ip_)
    : name(name_), mac(mac_), ip(ip_) {}

Bytes HostStack::udp_frame(const MacAddress& destination_mac, uint32_t destination_ip,
                           uint16_t source_port, uint16_t destination_port,
                           const Bytes& payload, uint16_t identification) const {
    Bytes frame(destination_mac.octet, destination_mac.octet + 6);
    frame.insert(frame.end(), mac.octet, mac.octet + 6);
    put16(frame, 0x0800);

    // IPv4 header
    size_t ip_start = frame.size();
    frame.push_back(0x45);
    frame.push_back(0);
    put16(frame, uint16_t(20 + 8 + payload.size()));
    put16(frame, identification);
    put16(frame, 0x4000);
    frame.push_back(64);
    frame.push_back(17);
    put16(frame, 0);
    put32(frame, ip);
    put32(frame, destination_ip);
    uint16_t header_sum = internet_checksum(&frame[ip_start], 20);
    frame[ip_start + 10] = header_sum >> 8;
    frame[ip_start + 11] = header_sum & 255;

    // UDP header with a real checksum over the pseudo header
    size_t udp_start = frame.size();
    put16(frame, source_port);
    put16(frame, destination_port);
    put16(frame, uint16_t(8 + payload.size()));
    put16(frame, 0);
    frame.insert(frame.end(), payload.begin(), payload.end());
    uint32_t pseudo = (ip >> 16) + (ip & 0xFFFF) + (destination_ip >> 16) +
                      (destination_ip & 0xFFFF) + 17 + uint32_t(8 + payload.size());
    uint16_t udp_sum = internet_checksum(&frame[udp_start], 8 + payload.size(), pseudo);
    if (udp_sum == 0) udp_sum = 0xFFFF;
    frame[udp_start + 6] = udp_sum >> 8;
    frame[udp_start + 7] = udp_sum & 255;
    return frame;
}

Bytes HostStack::arp_frame(bool reply, const MacAddress& target_mac, uint32_t target_ip) const {
    Bytes frame;
    const MacAddress& destination = reply ? target_mac : broadcast_mac;
    frame.insert(frame.end(), destination.octet, destination.octet + 6);
    frame.insert(frame.end(), mac.octet, mac.octet + 6);
    put16(frame, 0x0806);
    put16(frame, 1);
    put16(frame, 0x0800);
    frame.push_back(6);
    frame.push_back(4);
    put16(frame, reply ? 2 : 1);
    frame.insert(frame.end(), mac.octet, mac.octet + 6);
    put32(frame, ip);
    if (reply) frame.insert(frame.end(), target_mac.octet, target_mac.octet + 6);
    else frame.insert(frame.end(), 6, 0);
    put32(frame, target_ip);
    return frame;
}

// SEGMENT, TOWARDS THE BOARD

void EthernetSegment::send_now(const Bytes& frame) {
    send(frame);
    queue.push_front(queue.back());
    queue.pop_back();
    if (position < 0) gap = 0;
}

void EthernetSegment::send(const Bytes& frame) {
    Bytes wire(7, 0x55);
    wire.push_back(0xD5);
    Bytes body = frame;
    if (body.size() < 60) body.resize(60, 0);
    uint32_t crc = ethernet_crc(body.data(), body.size());
    for (int i = 0; i < 4; i++) body.push_back((crc >> (8 * i)) & 255);
    wire.insert(wire.end(), body.begin(), body.end());
    queue.push_back(wire);
}

int EthernetSegment::transmit_cycle() {
    if (position < 0) {
        if (gap > 0) {
            gap--;
            return -1;
        }
        if (queue.empty()) return -1;
        current = queue.front();
        queue.pop_front();
        position = 0;
    }
    int byte = current[position++];
    if (position >= int(current.size())) {
        position = -1;
        gap = 12;
        frames_sent++;
    }
    return byte;
}

// SEGMENT, FROM THE BOARD

void EthernetSegment::receive_cycle(bool enable, bool error, uint8_t data) {
    auto where = [this] {
        char text[64];
        snprintf(text, sizeof text, "at %.3f us: ", now_ps / 1e6);
        return std::string(text);
    };

    // INTER-FRAME GAP
    // 96 bit times are 12 cycles of the 125 MHz transmit clock
    if (enable) {
        if (!in_frame && board_frames > 0) {
            if (shortest_gap == 0 || idle_cycles < shortest_gap) shortest_gap = idle_cycles;
            if (idle_cycles < 12)
                errors.push_back(where() + "inter-frame gap of " +
                                 std::to_string(idle_cycles) + " byte times");
        }
        in_frame = true;
        incoming.push_back(data);
        if (error) incoming_error = true;
        return;
    }
    idle_cycles++;
    if (!in_frame) return;
    in_frame = false;
    idle_cycles = 1;
    board_frames++;
    Bytes frame;
    frame.swap(incoming);
    bool had_error = incoming_error;
    incoming_error = false;

    if (had_error) {
        errors.push_back(where() + "frame with TX_ER");
        return;
    }
    size_t preamble = 0;
    while (preamble < frame.size() && frame[preamble] == 0x55) preamble++;
    if (preamble != 7 || preamble >= frame.size() || frame[preamble] != 0xD5) {
        errors.push_back(where() + "bad preamble or start of frame delimiter");
        return;
    }
    Bytes body(frame.begin() + preamble + 1, frame.end());

    // TX_CTL must stay high for the whole frame its headers announce
    size_t announced = 64;
    if (body.size() >= 18 && get16(&body[12]) == 0x0800)
        announced = std::max<size_t>(60, 14 + get16(&body[16])) + 4;
    if (body.size() < announced) {
        errors.push_back(where() + "TX_CTL dropped inside a frame after " +
                         std::to_string(body.size()) + " of " + std::to_string(announced) + " bytes");
        return;
    }
    if (body.size() < 64) {
        errors.push_back(where() + "frame shorter than 64 bytes: " +
                         std::to_string(body.size()));
        return;
    }
    uint32_t crc = ethernet_crc(body.data(), body.size() - 4);
    uint32_t carried = 0;
    for (int i = 0; i < 4; i++) carried |= uint32_t(body[body.size() - 4 + i]) << (8 * i);
    if (crc != carried) {
        errors.push_back(where() + "FCS mismatch");
        return;
    }
    body.resize(body.size() - 4);
    frames_received++;
    deliver(body);
}

void EthernetSegment::deliver(const Bytes& frame) {
    char where[64];
    snprintf(where, sizeof where, "at %.3f us: ", now_ps / 1e6);
    uint16_t type = get16(&frame[12]);
    for (HostStack* host : hosts) {
        bool to_host = memcmp(&frame[0], host->mac.octet, 6) == 0;
        bool to_all = memcmp(&frame[0], broadcast_mac.octet, 6) == 0;
        if (!to_host && !to_all) continue;

        // ARP
        if (type == 0x0806) {
            const uint8_t* arp = &frame[14];
            uint16_t operation = get16(arp + 6);
            uint32_t sender_ip = get32(arp + 14);
            uint32_t target_ip = get32(arp + 24);
            if (operation == 2 && target_ip == host->ip && sender_ip == board_ip) {
                memcpy(host->board_mac.octet, arp + 8, 6);
                host->board_known = true;
                arp_replies_received++;
            } else if (operation == 1 && target_ip == host->ip) {
                MacAddress requester;
                memcpy(requester.octet, arp + 8, 6);
                send(host->arp_frame(true, requester, sender_ip));
            }
            continue;
        }

        // IPv4 AND UDP
        if (type != 0x0800 || !to_host) {
            ignored_frames++;
            continue;
        }
        const uint8_t* ip = &frame[14];
        if (ip[0] != 0x45) {
            errors.push_back(std::string(where) + "IPv4 header not version 4 with 20 bytes");
            continue;
        }
        if (internet_checksum(ip, 20) != 0) {
            errors.push_back(std::string(where) + "IPv4 header checksum");
            continue;
        }
        uint16_t total = get16(ip + 2);
        if (total < 28 || 14u + total > frame.size()) {
            errors.push_back(std::string(where) + "IPv4 total length " + std::to_string(total));
            continue;
        }
        if (ip[9] != 17 || get32(ip + 16) != host->ip) {
            ignored_frames++;
            continue;
        }
        const uint8_t* udp = ip + 20;
        uint16_t udp_length = get16(udp + 4);
        if (udp_length != total - 20) {
            errors.push_back(std::string(where) + "UDP length disagrees with the IPv4 length");
            continue;
        }
        if (get16(udp + 6) != 0) {
            uint32_t source = get32(ip + 12);
            uint32_t pseudo = (source >> 16) + (source & 0xFFFF) + (host->ip >> 16) +
                              (host->ip & 0xFFFF) + 17 + udp_length;
            if (internet_checksum(udp, udp_length, pseudo) != 0) {
                errors.push_back(std::string(where) + "UDP checksum");
                continue;
            }
        }
        Datagram datagram;
        datagram.source_ip = get32(ip + 12);
        datagram.source_port = get16(udp);
        datagram.destination_port = get16(udp + 2);
        datagram.payload.assign(udp + 8, udp + udp_length);
        if (host->on_datagram) host->on_datagram(datagram);
    }
}
