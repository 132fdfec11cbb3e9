# Networks of allowed cells for the functions that the late release leaves without any cell. Each line
# gives the banned function, then its cells, separated by ";", as a master without its threshold-voltage
# suffix and pin=net pairs. A net is a pin of the banned cell or an internal net (n1, n2). The network
# takes the threshold voltage of the cell that it replaces.
A2O1A1I: AO21x1 A1=A1 A2=A2 B=B Y=n1; NAND2x1 A=n1 B=C Y=Y
AOI222: AO222x2 A1=A1 A2=A2 B1=B1 B2=B2 C1=C1 C2=C2 Y=n1; INVx1 A=n1 Y=Y
AOI311: AND3x1 A=A1 B=A2 C=A3 Y=n1; NOR3x1 A=n1 B=B C=C Y=Y
AOI32: AO32x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 Y=n1; INVx1 A=n1 Y=Y
AOI321: AO32x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 Y=n1; NOR2x1 A=n1 B=C Y=Y
AOI33: AO33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 Y=n1; INVx1 A=n1 Y=Y
AOI331: AO33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 Y=n1; NOR2x1 A=n1 B=C1 Y=Y
AOI332: AO332x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 Y=n1; INVx1 A=n1 Y=Y
AOI333: AO333x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 C3=C3 Y=n1; INVx1 A=n1 Y=Y
OAI222: OA222x2 A1=A1 A2=A2 B1=B1 B2=B2 C1=C1 C2=C2 Y=n1; INVx1 A=n1 Y=Y
OAI311: OR3x1 A=A1 B=A2 C=A3 Y=n1; NAND3x1 A=n1 B=B1 C=C1 Y=Y
OAI32: OR3x1 A=A1 B=A2 C=A3 Y=n1; OAI21x1 A1=B1 A2=B2 B=n1 Y=Y
OAI321: OR3x1 A=A1 B=A2 C=A3 Y=n1; OAI211xp5 A1=B1 A2=B2 B=n1 C=C Y=Y
OAI322: OR3x1 A=A1 B=A2 C=A3 Y=n1; OAI221xp5 A1=B1 A2=B2 B1=C1 B2=C2 C=n1 Y=Y
OAI33: OA33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 Y=n1; INVx1 A=n1 Y=Y
OAI331: OA33x2 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 Y=n1; NAND2x1 A=n1 B=C1 Y=Y
OAI332: OA332x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 Y=n1; INVx1 A=n1 Y=Y
OAI333: OA333x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 C3=C3 Y=n1; INVx1 A=n1 Y=Y
